#!/bin/bash
set -u
here=$(dirname "$0")
script="python3 $here/../../../scripts/power_breakdown.py"
status=0

if output=$($script "$here/good" "$here/good/netlist.v"); then
  figures=$(grep -E '^  (flop, gated|flop, free-running|sum) |^  u_search |iterations per window' <<<"$output" | tr -s ' ' | tr '\n' '|')
  expected=' flop, gated 1 0.60| flop, free-running 1 0.40| sum 7.50| u_search free 1 0.40 gated 1 0.60 gates 0.50 logic 0.00 total 1.50| line buffer: 0.1 windows, 1.00 iterations per window, 0.200 accesses per cycle|'
  if [ "$figures" = "$expected" ]; then
    echo "ok    good"
  else
    echo "WRONG good: $figures"
    status=1
  fi
else
  echo "WRONG good: fails"
  status=1
fi

for name in no_figure bad_activity unknown_instance no_writes wrong_sum absent; do
  if output=$($script "$here/$name" "$here/good/netlist.v" 2>&1); then
    echo "WRONG $name: passes"
    status=1
  else
    echo "ok    $name: $(tail -1 <<<"$output")"
  fi
done

exit $status
