#!/bin/bash
# valid bits behind the first stage's gate must fail the unit test
set -u
rtl=${1:?usage: run.sh PATCHED_RTL_FOLDER}
work=${BUILD:-build}/cases/min_search_valid
rm -rf "$work"
mkdir -p "$work"
sed 's/always_ff @(posedge clk or negedge rst_n)/always_ff @(posedge stage_1_clk or negedge rst_n)/' \
  "$rtl/pdaf_min_search.sv" > "$work/pdaf_min_search.sv"
if cmp -s "$rtl/pdaf_min_search.sv" "$work/pdaf_min_search.sv" || ! grep -q stage_1_clk "$work/pdaf_min_search.sv"; then
  echo "WRONG min_search_valid: no gated valid pipeline found in $rtl"
  exit 1
fi
if make --no-print-directory -C "$rtl/.." -f tests/unit/unit.mk unit-min-search BUILD="$(realpath -m "${BUILD:-build}")" \
    UNIT_MIN_SEARCH_RTL="$(realpath "$work/pdaf_min_search.sv")" UNIT_MIN_SEARCH_DIR="$(realpath -m "$work/unit")" > "$work/make.log" 2>&1; then
  echo "WRONG min_search_valid: the test passed with the valid bits gated"
  exit 1
fi
if ! grep -q 'Assertion failed' "$work/unit/min_search.log"; then
  echo "WRONG min_search_valid: the test failed without a wrong result (see $work/make.log)"
  exit 1
fi
echo "ok    min_search_valid: the test fails with the valid bits behind the first stage's gate"
