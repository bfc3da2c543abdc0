#!/bin/bash
set -u
here=$(dirname "$0")
script="python3 $here/../../../scripts/check_floorplan.py"
check="$script --config $here/config.mk --lef $here/test_logic.lef"
status=0

for def in base.def routed.def; do
  if output=$($check "$here/$def" --chains "$here/chains.txt"); then
    echo "ok    ${def%.def}: passes, $(grep "^PASS routing_layers " <<<"$output" | cut -d';' -f3- | sed 's/^ //')"
  else
    echo "$output"
    echo "WRONG ${def%.def}: fails"
    status=1
  fi
done

while read -r name def chains failing; do
  output=$($check "$here/$def" --chains "$here/$chains")
  code=$?
  if [ $code -ne 0 ] && grep -q "^FAIL $failing " <<<"$output"; then
    echo "ok    $name: $(grep "^FAIL $failing " <<<"$output" | head -1)"
  else
    echo "$output"
    echo "WRONG $name: exit $code, $failing not failed"
    status=1
  fi
done <<'CASES'
rotated_macro rotated_macro.def chains.txt macro_orientation
link_pin_south link_pin_south.def chains.txt pin_sides
short_chains base.def short_chains.txt scan_chains
sync_end base.def sync_end_chains.txt scan_ends
spare_unchained spare_unchained.def chains.txt scan_chains
routed_li1_wire routed_li1_wire.def chains.txt routing_layers
routed_unknown_via routed_unknown_via.def chains.txt routing_layers
unparsed_line unparsed_line.def chains.txt die_aspect
missing_def absent.def chains.txt die_aspect
missing_chains base.def absent_chains.txt scan_chains
CASES

# macro columns, read from the derivative's own settings
columns="$script --config $here/columns_flow.mk --config $here/../../../revisions/pdaf_3to2/config.mk --lef $here/test_logic.lef \
  --chains $here/chains.txt"
arguments() {
  local netlist=$1 settings=$2
  [ "$netlist" != - ] && echo "--netlist $here/$netlist"
  [ "$settings" != - ] && echo "--config $here/$settings"
}

while read -r name def settings; do
  if output=$($columns "$here/$def" $(arguments columns_netlist.v "$settings")); then
    echo "ok    $name: passes, $(grep "^PASS start_utilization " <<<"$output" | awk '{print $3}')" \
      "start utilization, $(grep "^PASS macro_columns " <<<"$output" | cut -d';' -f3 | sed 's/^ //')"
  else
    echo "$output"
    echo "WRONG $name: fails"
    status=1
  fi
done <<'CASES'
columns columns.def -
columns_south columns_south.def ../../../revisions/pdaf_3to2/tables_south.mk
CASES

while read -r name def netlist settings failing; do
  output=$($columns "$here/$def" $(arguments "$netlist" "$settings"))
  code=$?
  if [ $code -ne 0 ] && grep -q "^FAIL $failing " <<<"$output"; then
    echo "ok    $name: $(grep "^FAIL $failing " <<<"$output" | head -1)"
  else
    echo "$output"
    echo "WRONG $name: exit $code, $failing not failed"
    status=1
  fi
done <<'CASES'
columns_wide_core columns_wide_core.def columns_netlist.v - start_utilization
columns_large_die columns_large_die.def columns_netlist.v - die_area
columns_square columns_square.def columns_netlist.v - die_aspect
columns_turned columns_turned.def columns_netlist.v - macro_orientation
columns_wrong_column columns_wrong_column.def columns_netlist.v - macro_columns
columns_wrong_orientation columns_unmirrored.def columns_netlist.v - macro_orientation
columns_unmirrored columns_unmirrored.def columns_netlist.v columns_unmirrored.mk macro_orientation
columns_narrow_channel columns_narrow_channel.def columns_netlist.v - macro_channels
columns_pin_span columns_pin_span.def columns_netlist.v - pin_span
columns_pin_order columns_pin_order.def columns_netlist.v - pin_order
columns_no_netlist columns.def - - start_utilization
columns_missing_netlist columns.def absent.v - start_utilization
columns_truncated_netlist columns.def columns_truncated.v - start_utilization
CASES

exit $status
