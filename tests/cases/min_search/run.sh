#!/bin/bash
# ties sent to the higher lane must fail the unit test
set -u
rtl=${1:-rtl/pdaf_min_search.sv}
work=${BUILD:-build}/cases/min_search
rm -rf "$work"
mkdir -p "$work"
sed '0,/\.sum < /s//.sum <= /' "$rtl" > "$work/pdaf_min_search.sv"
if cmp -s "$rtl" "$work/pdaf_min_search.sv"; then
  echo "WRONG min_search: no compare found to break in $rtl"
  exit 1
fi
if make --no-print-directory -f tests/unit/unit.mk unit-min-search BUILD="${BUILD:-build}" \
    UNIT_MIN_SEARCH_RTL="$work/pdaf_min_search.sv" UNIT_MIN_SEARCH_DIR="$work/unit" > "$work/make.log" 2>&1; then
  echo "WRONG min_search: the test passed on a copy that breaks ties"
  exit 1
fi
if ! grep -q 'Assertion failed' "$work/unit/min_search.log"; then
  echo "WRONG min_search: the test failed without a wrong result (see $work/make.log)"
  exit 1
fi
echo "ok    min_search: the test fails on $rtl with ties to the higher lane"
