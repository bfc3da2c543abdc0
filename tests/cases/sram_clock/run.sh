#!/bin/bash
# SRAM wrappers with the port 0 clock running free, with the port 0 gate
# enable inverted, without the deselected edge after a run of accesses, with
# the enable's reset term stuck at 1, with the previous select stuck at 0,
# and with port 1's register loading 1 must each fail the SRAM clock test.
# The last four are the mutants of the sign-off draw that survive the bench,
# because the macro's model shows no extra or missing edge.
set -u
source_dir=${1:-${BUILD:-build}/pdaf_lp/src/rtl}
work=${BUILD:-build}/cases/sram_clock
rm -rf "$work"
status=0

mutate() {
  local mutant=$1 changed=$2 edit=$3
  mkdir -p "$work/$mutant"
  cp "$source_dir/pdaf_lb_ram.sv" "$source_dir/pdaf_tb_ram.sv" "$work/$mutant/"
  sed "$edit" "$source_dir/$changed.sv" > "$work/$mutant/$changed.sv"
}

mutate free pdaf_lb_ram 's/\.clk0([A-Za-z0-9_]*)/.clk0(clk)/'
mutate inverted pdaf_tb_ram '0,/\.enable(\([A-Za-z0-9_]*\))/s//.enable(!\1)/'
mutate deselect pdaf_tb_ram 's/ *|| *!previous_csb//'
mutate port1 pdaf_lb_ram "s/\(port1_enable *<= *\)1'b0/\11'b1/"
mutate reset pdaf_lb_ram "s/ *|| *!rst_n;/ || 1'b1;/"
mutate previous pdaf_lb_ram "s/\(previous_csb *<= *\)csb;/\11'b0;/"

for mutant in free inverted deselect reset previous port1; do
  case $mutant in
    free) changed=pdaf_lb_ram; text="port 0 clock running free"; found='[1-9][0-9]* cycles with wrong clk0 edges' ;;
    inverted) changed=pdaf_tb_ram; text="port 0 gate enable inverted"; found='[1-9][0-9]* cycles with wrong clk0 edges' ;;
    deselect) changed=pdaf_tb_ram; text="deselected edge left out"; found='[1-9][0-9]* cycles with wrong clk0 edges' ;;
    reset) changed=pdaf_lb_ram; text="enable's reset term stuck at 1"; found='[1-9][0-9]* cycles with wrong clk0 edges' ;;
    previous) changed=pdaf_lb_ram; text="previous select stuck at 0"; found='[1-9][0-9]* cycles with wrong clk0 edges' ;;
    port1) changed=pdaf_lb_ram; text="port 1 register loading 1"; found='[1-9][0-9]* with wrong clk1 edges' ;;
  esac
  if cmp -s "$source_dir/$changed.sv" "$work/$mutant/$changed.sv"; then
    echo "WRONG sram_clock: nothing found to change for the $text in $source_dir/$changed.sv"
    status=1
    continue
  fi
  if make --no-print-directory -f tests/unit/unit.mk unit-sram-clock-rtl BUILD="${BUILD:-build}" \
      UNIT_SRAM_GATE="$source_dir/pdaf_clock_gate.sv" \
      UNIT_SRAM_RTL="$source_dir/pdaf_clock_gate.sv $work/$mutant/pdaf_lb_ram.sv $work/$mutant/pdaf_tb_ram.sv" \
      UNIT_SRAM_DIR="$work/$mutant/unit" > "$work/$mutant/make.log" 2>&1; then
    echo "WRONG sram_clock: the test passed with the $text"
    status=1
  elif ! grep -qE "^errors: .*$found" "$work/$mutant/unit/rtl/run.log"; then
    echo "WRONG sram_clock: the test failed with the $text, but not on the clock pins (see $work/$mutant/make.log)"
    status=1
  else
    echo "ok    sram_clock: the test fails with the $text in $changed"
  fi
done
exit $status
