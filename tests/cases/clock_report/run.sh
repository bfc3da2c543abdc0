#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$here/../../..
groups="clk_core:sram,port,gated,other clk_link:port,gated,other"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

merge() {
  python3 "$root/scripts/clock_report.py" --name case --groups "$groups" \
    --slow "$here/$1" --fast "$here/$2" --out "$work/report.rst" 2>&1
}

if output=$(merge slow.tsv fast.tsv); then
  echo "ok    base: passes"
else
  echo "$output"
  echo "WRONG base: fails"
  status=1
fi

while read -r name slow fast failing; do
  output=$(merge "$slow" "$fast")
  code=$?
  if [ $code -ne 0 ] && grep -qF "$failing" <<<"$output"; then
    echo "ok    $name: $output"
  else
    echo "$output"
    echo "WRONG $name: exit $code, not '$failing'"
    status=1
  fi
done <<'CASES'
missing_group slow.tsv fast_no_sram.tsv no group clk_core sram line
unparsed_line slow_unparsed.tsv fast.tsv unparsed line
cut_table slow_cut.tsv fast.tsv ends before its end line
path_differs slow.tsv fast_path_differs.tsv differs from its timing path
swapped_corners fast.tsv slow.tsv not the table of the slow corner
missing_table absent.tsv fast.tsv absent.tsv: no such file
CASES

# measurement on a layout whose clock port drives no net
failing="clk_core reaches no register clock pin"
if [ -z "${PNR_EXE:-}" ]; then
  echo "WRONG no_clock_net: PNR_EXE names no router"
  status=1
else
  output=$(cd "$work" && \
    LEF_FILES="$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef" \
    LIB_FILES="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" \
    DEF_FILE="$here/no_clock_net.def" \
    RC_CORNER=max \
    RC_RULES="$PDK_ROOT/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre" \
    SPEF_FILE="$work/no_clock_net.spef" \
    SDC_FILE="$here/small.sdc" \
    CORNER=slow \
    CLOCK_GROUPS="clk_core:other" \
    OTHER_PORTS="clk_core" \
    TABLE_FILE="$work/slow.tsv" \
    "$PNR_EXE" -exit -no_init -threads 4 "$root/flow/clock_report.tcl" 2>&1)
  code=$?
  if [ $code -ne 0 ] && grep -qF "$failing" <<<"$output" && [ ! -e "$work/slow.tsv" ]; then
    echo "ok    no_clock_net: $(grep -F "$failing" <<<"$output")"
  else
    echo "$output"
    echo "WRONG no_clock_net: exit $code, not '$failing'"
    status=1
  fi
fi

exit $status
