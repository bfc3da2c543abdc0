#!/bin/bash
# the RTL before the store-release fix must fail the load-after-end test in
# cases A, B and C, and pass the control case D
set -u
rtl=${1:?usage: run.sh RTL_FOLDER_BEFORE_THE_FIX}
work=${BUILD:-build}/cases/load_after_end
rm -rf "$work"
mkdir -p "$work"
if grep -q bank_binds "$rtl/pdaf_config.sv"; then
  echo "WRONG load_after_end: $rtl already holds the fix"
  exit 1
fi
if make --no-print-directory -f tests/unit/unit.mk unit-load-after-end BUILD="$(realpath -m "${BUILD:-build}")" \
    UNIT_LOAD_RTL="$(realpath "$rtl")" UNIT_LOAD_DIR="$(realpath -m "$work/unit")" > "$work/make.log" 2>&1; then
  echo "WRONG load_after_end: the test passed on the RTL before the fix"
  exit 1
fi
for line in 'case A FAIL' 'case B FAIL' 'case C FAIL' 'case D PASS'; do
  if ! grep -q "^$line" "$work/unit/load_after_end.log"; then
    echo "WRONG load_after_end: no line '$line' (see $work/make.log)"
    exit 1
  fi
done
echo "ok    load_after_end: the RTL before the fix fails cases A, B and C and passes D"
