#!/bin/bash
# START_WIDTH loaded by every write of the iteration limit must fail ECO 2's globals run
set -u
work=${1:?usage: run.sh BUILD_FOLDER}
rm -rf "$work/eco2"
mkdir -p "$work"
if ! make --no-print-directory eco2-src BUILD="$work" > "$work/make.log" 2>&1; then
  echo "WRONG limit_decode: ECO 2's sources were not patched (see $work/make.log)"
  exit 1
fi

config=$work/eco2/src/rtl/pdaf_config.sv
cp "$config" "$work/pdaf_config.sv"
sed 's/^\( *\)limit_q <= write_data\[2:0\];/&\n\1width_q <= write_data[11:0];/' "$work/pdaf_config.sv" > "$config"
if cmp -s "$work/pdaf_config.sv" "$config"; then
  echo "WRONG limit_decode: no write of limit_q found to break in $config"
  exit 1
fi

# eco2-sim leaves the copy as it is while its stamp is unchanged, so the bench builds the broken file.
if make --no-print-directory eco2-sim BUILD="$work" BENCH_RUNS=globals >> "$work/make.log" 2>&1; then
  echo "WRONG limit_decode: the globals run passed with START_WIDTH loaded by the limit's writes"
  exit 1
fi
if ! grep -q '^BENCH ERROR .*result word .* differs' "$work/eco2/sim/runs/globals.log"; then
  echo "WRONG limit_decode: the globals run failed without a wrong result word (see $work/make.log)"
  exit 1
fi
echo "ok    limit_decode: the globals run fails with START_WIDTH loaded by a write of the limit"
