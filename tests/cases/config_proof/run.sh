#!/bin/bash
# The proof of the configuration's RTL form must fail where the form loads the
# limit on the width's address or changes a file outside the configuration,
# and pass on the form as committed.
set -u
work=${1:?usage: run.sh BUILD_FOLDER}
rm -rf "$work/eco2" "$work/eco2_metal_rtl" "$work/good" "$work/broken" "$work/broken_rtl" "$work/outside" "$work/outside_rtl"
mkdir -p "$work"
if ! make --no-print-directory eco2-src eco2_metal_rtl-src BUILD="$work" > "$work/make.log" 2>&1; then
  echo "WRONG config_proof: the sources were not patched (see $work/make.log)"
  exit 1
fi

golden=$work/eco2/src/rtl
form=$work/eco2_metal_rtl/src/rtl
if ! python3 eco/eco2_metal/config_proof.py --golden "$golden" --form "$form" --out "$work/good" >> "$work/make.log" 2>&1; then
  echo "WRONG config_proof: the proof fails on the form as committed (see $work/good/proof.log)"
  exit 1
fi

cp -r "$form" "$work/broken_rtl"
sed -i "s/end else if (write_address\[1:0\] == 2'd3) begin/end else if (write_address[1:0] == 2'd2) begin/" "$work/broken_rtl/pdaf_config.sv"
if cmp -s "$form/pdaf_config.sv" "$work/broken_rtl/pdaf_config.sv"; then
  echo "WRONG config_proof: no decode of the limit found to break in $form/pdaf_config.sv"
  exit 1
fi
if python3 eco/eco2_metal/config_proof.py --golden "$golden" --form "$work/broken_rtl" --out "$work/broken" >> "$work/make.log" 2>&1; then
  echo "WRONG config_proof: the proof passed with the limit loaded on the width's address"
  exit 1
fi
if ! grep -q 'limit_q' "$work/broken/proof.log" || ! grep -q '^ERROR: Found [0-9]* unproven' "$work/broken/proof.log"; then
  echo "WRONG config_proof: the proof failed without unproven pairs at limit_q (see $work/broken/proof.log)"
  exit 1
fi

cp -r "$form" "$work/outside_rtl"
echo "// changed outside the configuration" >> "$work/outside_rtl/pdaf_loop.sv"
if python3 eco/eco2_metal/config_proof.py --golden "$golden" --form "$work/outside_rtl" --out "$work/outside" > "$work/outside.log" 2>&1; then
  echo "WRONG config_proof: the proof passed with pdaf_loop.sv changed in the form"
  exit 1
fi
if ! grep -q 'differs from ECO 2 outside the configuration: pdaf_loop.sv' "$work/outside.log"; then
  echo "WRONG config_proof: the proof failed without naming pdaf_loop.sv (see $work/outside.log)"
  exit 1
fi
echo "ok    config_proof: the proof fails with the limit loaded on the width's address, and with a file outside the configuration changed"
