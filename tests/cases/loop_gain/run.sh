#!/bin/bash
# a carry bit stuck at 1 in the speed grade's products must fail the unit test
set -u
source_dir=${1:-${BUILD:-build}/pdaf_100/src/rtl}
work=${BUILD:-build}/cases/loop_gain
rm -rf "$work"
mkdir -p "$work"
cp "$source_dir/pdaf_loop.sv" "$work/"
sed "s/(second\[30:0\] & third\[30:0\])/(second[30:0] \& (third[30:0] | 31'h800))/" "$source_dir/pdaf_pkg.sv" > "$work/pdaf_pkg.sv"
if cmp -s "$source_dir/pdaf_pkg.sv" "$work/pdaf_pkg.sv"; then
  echo "WRONG loop_gain: no carry term found to break in $source_dir/pdaf_pkg.sv"
  exit 1
fi
if make --no-print-directory -f tests/unit/unit.mk unit-loop-gain BUILD="${BUILD:-build}" \
    UNIT_LOOP_GAIN_RTL="$work/pdaf_pkg.sv $work/pdaf_loop.sv" UNIT_LOOP_GAIN_DIR="$work/unit" > "$work/make.log" 2>&1; then
  echo "WRONG loop_gain: the test passed with a carry bit stuck at 1"
  exit 1
fi
if ! grep -q 'Assertion failed' "$work/unit/loop_gain.log"; then
  echo "WRONG loop_gain: the test failed without a wrong product (see $work/make.log)"
  exit 1
fi
echo "ok    loop_gain: the test fails with bit 11 of a carry operand stuck at 1"
