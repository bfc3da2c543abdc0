#!/bin/bash
set -u
here=$(dirname "$0")
check="python3 $here/../../../scripts/check_floorplan.py --config $here/config.mk --lef $here/test_logic.lef"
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

exit $status
