#!/bin/bash
set -u
here=$(dirname "$0")
compare="python3 $here/../../../flow/views_compare_lef.py $here/block.lef"
status=0

# revisions that must fail, with the line that names the fault
while read -r name lef failing; do
  output=$($compare "$here/$lef")
  code=$?
  if [ $code -ne 0 ] && grep -qF "FAIL $failing" <<<"$output"; then
    echo "ok    $name: $(grep -F "FAIL $failing" <<<"$output" | head -1)"
  else
    echo "$output"
    echo "WRONG $name: exit $code, $failing not failed"
    status=1
  fi
done <<'CASES'
moved_pin moved_pin.lef pin link_data[0]: 1 shapes only in the reference, 1 only in the revision
missing_pin missing_pin.lef pin res_valid: missing from the revision
pin_direction pin_direction.lef pin res_valid: DIRECTION OUTPUT
outline outline.lef header: only in the
unparsed_line unparsed_line.lef lef:
truncated truncated.lef lef:
missing_file absent.lef lef:
added_obstruction added_obstruction.lef obstructions
CASES

# revisions that pass, with the difference that they must report
while read -r name lef reported; do
  output=$($compare "$here/$lef")
  code=$?
  if [ $code -eq 0 ] && grep -qF "$reported" <<<"$output"; then
    echo "ok    $name: $(grep -F "$reported" <<<"$output" | head -1)"
  else
    echo "$output"
    echo "WRONG $name: exit $code, $reported not reported"
    status=1
  fi
done <<'CASES'
same block.lef lef: 0 failures
antenna antenna.lef antenna: 1 pins changed
CASES

# checks of the netlists, timing models and constraints
for cases in views_netlist views_timing views_sdc; do
  "$here/../$cases/run.sh" || status=1
done

exit $status
