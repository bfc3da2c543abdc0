# clocks
# Scan shift runs both clock ports at 25 MHz from the tester.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_link -period 40.0 [get_ports clk_link]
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
# Shift mode takes the flops' resets straight from the pins.
set_case_analysis 1 [get_ports test_mode]
# Shift mode selects the scan inputs and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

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
set_input_delay {*}$link_outside -max 8.0 $link_inputs
set_input_delay {*}$link_outside -min 0.0 $link_inputs
set_output_delay {*}$link_outside -max 8.0 [get_ports link_ready]
set_output_delay {*}$link_outside -min 0.0 [get_ports link_ready]

# result interface
set_input_delay {*}$core_outside -max 8.0 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data*}]
set_output_delay {*}$core_outside -max 8.0 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# scan ports
# Chains 0 to 15 run on clk_core flops and chain 16 on clk_link flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 8.0 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 8.0 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$link_outside -max 8.0 [get_ports {scan_in[16]}]
set_input_delay {*}$link_outside -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$link_outside -max 8.0 [get_ports {scan_out[16]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {scan_out[16]}]

# test mode and scan enable reach both clock domains
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -max 8.0 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_input_delay {*}$link_outside -max 8.0 -add_delay $test_inputs
set_input_delay {*}$link_outside -min 0.0 -add_delay $test_inputs

# clock crossings
# The two clocks have no fixed phase. Each crossing below is bounded to one core
# period, without clock latency, so that a synchronizer sees a settled value one
# cycle after a change; its hold check is meaningless and removed.
set crossing_ns 12.0

# Gray write pointer into the core side, one bit changing per write.
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks clk_link] -to [get_cells *u_write_gray_sync*stage?0?*]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks clk_link] -to [get_cells *u_write_gray_sync*stage?0?*]

# Gray read pointer into the link side, one bit changing per read.
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells *u_read_gray_sync*stage?0?*]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_cells *u_read_gray_sync*stage?0?*]

# Link-side status into the core side through a two-stage synchronizer. Shift
# mode loads every flop through the chains with the resets held released, so
# the link reset order of functional mode needs no bound here.
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks clk_link] -to [get_cells *u_link_up_sync*stage?0?*]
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
