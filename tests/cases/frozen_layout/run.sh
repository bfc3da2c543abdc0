#!/bin/bash
set -u
here=$(dirname "$0")
check="python3 $here/../../../scripts/check_frozen_layout.py"
status=0

while read -r name start final options; do
  output=$($check ${options//@/$here\/} "$here/$start" "$here/$final")
  code=$?
  if [ $code -eq 0 ] && [ "$(tail -1 <<<"$output" | cut -d' ' -f1-3)" = "PASS frozen layout:" ]; then
    echo "ok    $name: $(tail -1 <<<"$output")"
  else
    echo "$output"
    echo "WRONG $name: exit $code, not passed"
    status=1
  fi
done <<'CASES'
identical start.def start.def
identical_by_lef start.def start.def --lef @masters.lef --macro-pattern none
eco_like start.def eco_final.def
CASES

while read -r name start final failing options; do
  output=$($check ${options//@/$here\/} "$here/$start" "$here/$final")
  code=$?
  if [ $code -ne 0 ] && grep -q "^FAIL $failing " <<<"$output" && tail -1 <<<"$output" | grep -q "^FAIL frozen layout"; then
    echo "ok    $name: $(grep "^FAIL $failing " <<<"$output" | head -1)"
  else
    echo "$output"
    echo "WRONG $name: exit $code, $failing not failed"
    status=1
  fi
done <<'CASES'
moved_macro start.def moved_macro.def macro
turned_macro start.def turned_macro.def macro
moved_macro_by_lef start.def moved_macro.def macro --lef @masters.lef --macro-pattern none
removed_strap start.def removed_strap.def special
truncated start.def truncated.def input
unparsed_line start.def unparsed_line.def input
missing_start absent.def start.def input
unknown_master start.def eco_final.def input --lef @masters.lef
missing_lef start.def start.def input --lef @absent.lef
CASES

exit $status
