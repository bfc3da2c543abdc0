# clocks
create_clock -name clk_core -period 12.12 [get_ports clk_core]
create_clock -name clk_link -period 16.0 [get_ports clk_link]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their own delays carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# test pins
# The layout flow sets TEST_PINS_FREE so that it also repairs the shift paths,
# which it then times at the functional periods.
if {![info exists ::env(TEST_PINS_FREE)] || !$::env(TEST_PINS_FREE)} {
  # Functional mode keeps the reset synchronizers in the reset path.
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode selects the flops' data inputs and leaves the clock gates to their enables.
  set_case_analysis 0 [get_ports scan_en]
}

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {link_ready scan_out*}]
set_load 0.020 [get_ports {res_valid res_data*}]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set link_outside [at_mean_arrival clk_link]

# link interface
set link_inputs [get_ports {link_valid link_data*}]
set_input_delay {*}$link_outside -max 6.0 $link_inputs
set_input_delay {*}$link_outside -min 0.0 $link_inputs
set_output_delay {*}$link_outside -max 6.0 [get_ports link_ready]
set_output_delay {*}$link_outside -min 0.0 [get_ports link_ready]

# result interface
set_input_delay {*}$core_outside -max 6.0 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data*}]
set_output_delay {*}$core_outside -max 6.0 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# scan ports
# Chains 0 to 15 run on clk_core flops and chain 16 on clk_link flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 6.0 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 6.0 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$link_outside -max 6.0 [get_ports {scan_in[16]}]
set_input_delay {*}$link_outside -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$link_outside -max 6.0 [get_ports {scan_out[16]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {scan_out[16]}]

# test mode and scan enable
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -max 6.0 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs

# clock crossings
# The two clocks have no fixed phase. Each crossing below is bounded to one core
# period, without clock latency, so that a synchronizer sees a settled value one
# cycle after a change; its hold check is meaningless and removed.
set crossing_ns 12.0

# A link reset clears write_gray and link_side_up through their asynchronous
# clears, and link_up must stop the read side before a cleared pointer bit
# reaches it. The timer follows no clear arc here, so no bound below times that
# order. scripts/reset_order.tcl times it with the clear arcs enabled, from the
# reset pins to link_up's first stage, against one core period less
# uncertainty, hold and skew. link_up keeps a 2 ns bound so that the wire from
# link_side_up, which the clear also takes, spends little of that period.
set link_up_ns 2.0

# Gray write pointer into the core side, one bit changing per write.
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks clk_link] -to [get_cells *u_write_gray_sync*stage?0?*]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks clk_link] -to [get_cells *u_write_gray_sync*stage?0?*]

# Gray read pointer into the link side, one bit changing per read.
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells *u_read_gray_sync*stage?0?*]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_cells *u_read_gray_sync*stage?0?*]

# Link-side status into the core side through a two-stage synchronizer.
set_max_delay $link_up_ns -ignore_clock_latency -from [get_clocks clk_link] -to [get_cells *u_link_up_sync*stage?0?*]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks clk_link] -to [get_cells *u_link_up_sync*stage?0?*]

# Core-side status into the link side through a two-stage synchronizer.
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells *u_core_up_sync*stage?0?*]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_cells *u_core_up_sync*stage?0?*]

# The core side reads a FIFO word only after the synchronized write pointer
# shows it written, three core cycles after the word was stored.
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks clk_link] -to [get_cells *u_link_rx*beat_data?*]
# No hold check between unrelated clocks; the word is held until it is read.
set_false_path -hold -from [get_clocks clk_link] -to [get_cells *u_link_rx*beat_data?*]

# The layout flow leaves the test pins free. They count from clk_core alone, so
# their paths into clk_link registers join two unrelated clocks and would be
# timed between edges 0.04 ns apart. These paths get the crossing bound instead.
if {[info exists ::env(TEST_PINS_FREE)] && $::env(TEST_PINS_FREE)} {
  set_max_delay $crossing_ns -ignore_clock_latency -from $test_inputs -to [get_clocks clk_link]
  # No hold check between unrelated clocks; the tester changes these pins only while the clocks stand still.
  set_false_path -hold -from $test_inputs -to [get_clocks clk_link]
}

# resets
# Both reset pins are asynchronous. Assertion acts at once and release passes
# through a synchronizer in each domain, so the pins get the same bound as a
# crossing and no removal check.
set reset_inputs [get_ports {rst_core_n rst_link_n}]
set_max_delay $crossing_ns -ignore_clock_latency -from $reset_inputs
# No removal check on an asynchronous pin; the synchronizers time the release.
set_false_path -hold -from $reset_inputs

# slew limit
# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets. They
# are held to this limit instead, the one that the SRAMs' other inputs carry;
# their setup and hold tables do not depend on slew.
set_max_transition 0.5 [current_design]
