#!/bin/bash
set -u
here=$(dirname "$0")
compare="python3 $here/../../../flow/views_compare_timing.py $here/flat.txt --tolerance 0.002 --pessimism 0.100 --load-tolerance 0.0001"
status=0

# Port timing of a few ports at the slow corner, flat and in the model's
# context. underated.txt is the model without the derate on its
# clock-to-output arcs.
while read -r name model failing; do
  output=$($compare "$here/$model")
  code=$?
  if [ $code -ne 0 ] && grep -qF "FAIL $failing" <<<"$output"; then
    echo "ok    $name: $(grep -F "FAIL $failing" <<<"$output" | head -1)"
  else
    echo "$output"
    echo "WRONG $name: exit $code, $failing not failed"
    status=1
  fi
done <<'CASES'
underated underated.txt timing model: res_data[0] output max, flat 4.9336, model 4.6993, model minus flat -0.2343 ns, optimistic
underated_min underated.txt timing model: res_data[0] output min, flat 4.2714, model 4.4959, model minus flat +0.2245 ns, optimistic
setup setup_optimistic.txt timing model: link_valid setup
over_limit over_limit.txt timing model: link_valid setup, flat 11.8796, model 11.8817, model minus flat +0.0021 ns, optimistic
hold hold_optimistic.txt timing model: res_ready hold
output_min output_min_optimistic.txt timing model: scan_out[4] output min
pessimistic pessimistic.txt timing model: res_valid output max, flat 5.0965, model 5.2500, model minus flat +0.1535 ns, pessimistic beyond 0.100 ns
missing_port missing_port.txt timing model: res_valid output max is timed only in the flat layout
load load.txt timing model: link_valid load
timed_only_in_model timed_only_in_model.txt timing model: scan_en input max is timed only in the model
path_kind path_kind.txt timing model: rst_core_n input max ends on a bound path in the flat layout, on a clock path in the model
unparsed_line unparsed_line.txt timing model:
truncated truncated.txt timing model:
missing_file absent.txt timing model:
CASES

# the model with the derate in every arc
output=$($compare "$here/model.txt")
code=$?
if [ $code -eq 0 ] && grep -qF "0 failures" <<<"$output"; then
  echo "ok    derated: $(grep -F "output max pessimism" <<<"$output")"
else
  echo "$output"
  echo "WRONG derated: exit $code"
  status=1
fi

# a model optimistic by exactly the limit, at the files' resolution of 0.1 ps
output=$($compare "$here/at_limit.txt")
code=$?
if [ $code -eq 0 ] && grep -qF "0 failures" <<<"$output"; then
  echo "ok    at_limit: $(grep -F "setup pessimism" <<<"$output")"
else
  echo "$output"
  echo "WRONG at_limit: exit $code"
  status=1
fi

# derate of the written model
derate="python3 $here/../../../flow/views_derate_model.py --early 0.95 --late 1.05"
derated=$(mktemp)
while read -r name written failing; do
  output=$($derate "$here/$written" "$derated")
  code=$?
  line=$(grep -F "FAIL derate: " <<<"$output" | grep -F "$failing" | head -1)
  if [ $code -ne 0 ] && [ -n "$line" ]; then
    echo "ok    $name: $line"
  else
    echo "$output"
    echo "WRONG $name: exit $code, $failing not failed"
    status=1
  fi
done <<'CASES'
single_arc single_arc.lib pin res_valid from clk_core (rising_edge) has late arcs, not one of each
unknown_type unknown_type.lib timing type three_state_enable of pin res_valid is not known here
truncated_library truncated.lib the library does not end
missing_library absent.lib No such file or directory
CASES

# The late table of res_valid rises from 4.69279 to 4.92743 ns and the early
# one falls from 4.68763 to 4.45324 ns, both rounded away from optimism.
output=$($derate "$here/written.lib" "$derated")
code=$?
if [ $code -eq 0 ] && grep -q 'values("4.92743,' "$derated" && grep -q 'values("4.45324,' "$derated"; then
  echo "ok    derate: $output"
else
  echo "$output"
  echo "WRONG derate: exit $code"
  status=1
fi
rm -f "$derated"

exit $status
