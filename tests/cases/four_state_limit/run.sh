#!/bin/bash
# The routed netlist of ECO 2 must pass the iteration-limit case, and a copy
# with the set pin of one limit register tied to 1 must fail it on the result
# word's bits 52..50. The register of bank 1 is the one to tie: the first
# frame takes bank 0 and copies bank 1's set into it, so bank 0's own reset
# value is never used.
set -u
here=$(dirname "$0")
netlist=${1:-${BUILD:-build}/eco2/final/pdaf_top.v}
instance=${2:-'u_config.g_set[1].limit_q[2]$_DFFE_PP1P_'}
work=${BUILD:-build}/cases/four_state_limit
rm -rf "$work"
mkdir -p "$work/tied"
status=0

if [ ! -f "$netlist" ]; then
  echo "WRONG four_state_limit: $netlist is missing"
  exit 1
fi

printf '%s\n' 'iteration_limit pass +lens_frame +iteration_count=4' > "$work/routed.txt"
printf '%s\n' 'iteration_limit fail +lens_frame +iteration_count=4' > "$work/tied.txt"

run() {
  make --no-print-directory -f tests/four_state/four_state.mk four-state-netlist BUILD="${BUILD:-build}" \
    NETLIST="$1" FOUR_STATE_NETLIST_DIR="$work/$2" FOUR_STATE_NETLIST_CASES="$work/$2.txt" > "$work/$2.make.log" 2>&1
}

if run "$netlist" routed; then
  echo "ok    four_state_limit: $netlist passes the iteration-limit case"
else
  echo "WRONG four_state_limit: $netlist fails the iteration-limit case (see $work/routed.make.log)"
  status=1
fi

if ! python3 "$here/tie_set_pin.py" "$netlist" "$work/tied/pdaf_top.v" --instance "$instance"; then
  echo "WRONG four_state_limit: no copy with $instance tied"
  exit 1
fi
if ! run "$work/tied/pdaf_top.v" tied; then
  echo "WRONG four_state_limit: no unknown value found with the set pin of $instance tied (see $work/tied.make.log)"
  status=1
elif ! grep -q 'res_data\[52:50\] is unknown at' "$work/tied/iteration_limit.log"; then
  echo "WRONG four_state_limit: the case failed with the set pin of $instance tied, but not on bits 52..50 (see $work/tied/iteration_limit.log)"
  status=1
else
  echo "ok    four_state_limit: the case fails with the set pin of $instance tied: $(grep -m 1 'res_data\[52:50\] is unknown at' "$work/tied/iteration_limit.log" | sed 's/.*: res_data/res_data/')"
fi
exit $status
