#!/bin/bash
set -u
here=$(dirname "$0")
script="python3 $here/../../../scripts/worst_paths.py --revision case"
status=0

if output=$($script "$here/good"); then
  slacks=$(grep -o 'slack [0-9.]* ns' <<<"$output" | tr '\n' ' ')
  if [ "$slacks" = "slack 9.900 ns slack 10.500 ns slack 11.019 ns slack 0.250 ns " ]; then
    echo "ok    good: $slacks"
  else
    echo "WRONG good: $slacks"
    status=1
  fi
else
  echo "WRONG good: fails"
  status=1
fi

for name in no_slack no_hold few_paths no_header absent; do
  if output=$($script "$here/$name" 2>&1); then
    echo "WRONG $name: passes"
    status=1
  else
    echo "ok    $name: $output"
  fi
done

exit $status
