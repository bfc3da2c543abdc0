set out $::env(SYNTH_DIR)
set top $::env(SYNTH_TOP)

# libraries
read_liberty $::env(SYNTH_CELL_LIB)
foreach library $::env(SYNTH_MACRO_LIBS) {
  read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef $::env(SYNTH_TECH_LEF)
set_thread_count $::env(THREADS)

# sources
set options [list -top $top]
foreach folder $::env(SYNTH_INCLUDES) {
  lappend options -include $folder
}
foreach define $::env(SYNTH_DEFINES) {
  lappend options -define $define
}
read_rtl {*}$options $::env(SYNTH_FILES)

# Registers keep their names and polarity, also constant and equal ones, so
# that equivalence and the sign-off register check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis keeps 0.5 ns of setup beyond the constraints' uncertainty. Layout
# swaps in scan flops, which cost about 0.2 ns of setup and clock-to-output,
# and wires across the long die come out slower than the estimate.
set_clock_uncertainty -setup 0.8 [all_clocks]

# An always-enabled clock gate would otherwise be removed. The filter warns
# (SDC-002) that registers have no cell yet, which does not matter here.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

synthesize -stages $out/stages

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_check_types > $out/check_types.txt
report_memories > $out/memories.txt
write_register_record -flat $out/registers.txt
write_netlist $out/$top.v
