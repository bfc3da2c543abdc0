#!/bin/bash
set -u
here=$(dirname "$0")
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd
check="python3 $here/../../../flow/views_check_netlist.py --lef $cells/lef/sky130_fd_sc_hd.lef --spice $cells/spice/sky130_fd_sc_hd.spice"
status=0

# netlists that must fail, with the line that names the fault
while read -r name layout plain power failing; do
  output=$($check --def "$here/$layout" --netlist "$here/$plain" --power-netlist "$here/$power")
  code=$?
  if [ $code -ne 0 ] && grep -qF "FAIL $failing" <<<"$output"; then
    echo "ok    $name: $(grep -F "FAIL $failing" <<<"$output" | head -1)"
  else
    echo "$output"
    echo "WRONG $name: exit $code, $failing not failed"
    status=1
  fi
done <<'CASES'
no_diode block.def plain_no_diode.v power.v plain: 1 instance missing from the netlist
plain_tap block.def plain_with_tap.v power.v plain: 1 instance extra in the netlist
other_master block.def plain_other_master.v power.v plain: 1 instance of another master
no_tap block.def plain.v power_no_tap.v supplies: 1 instance missing from the netlist
fill block.def plain.v power_with_fill.v supplies: 1 instance extra in the netlist
no_supplies block.def plain.v power_no_supplies.v supplies: 1 instance without all their supply pins
plain_as_power block.def plain.v plain.v supplies: 2 instances missing from the netlist
truncated_netlist block.def plain_truncated.v power.v netlist:
missing_netlist block.def absent.v power.v netlist:
unknown_component unknown_component.def plain.v power.v netlist: net stage names an unknown component
truncated_layout truncated.def plain.v power.v netlist:
spare_tie_left_out spare_tie.def plain.v power_spare_tie.v plain: 1 instance missing from the netlist
CASES

# the netlists as written from the layout
output=$($check --def "$here/block.def" --netlist "$here/plain.v" --power-netlist "$here/power.v")
code=$?
if [ $code -eq 0 ] && grep -qF "netlist: 0 failures" <<<"$output"; then
  echo "ok    written: $(grep "^total" <<<"$output")"
else
  echo "$output"
  echo "WRONG written: exit $code"
  status=1
fi

# an unconnected spare tie cell, kept in both netlists
output=$($check --def "$here/spare_tie.def" --netlist "$here/plain_spare_tie.v" --power-netlist "$here/power_spare_tie.v")
code=$?
if [ $code -eq 0 ] && grep -qF "netlist: 0 failures" <<<"$output"; then
  echo "ok    spare tie: $(grep "^total" <<<"$output")"
else
  echo "$output"
  echo "WRONG spare tie: exit $code"
  status=1
fi

exit $status
