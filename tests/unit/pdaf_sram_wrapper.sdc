# clock
create_clock -name clk -period 12.12 [get_ports clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The pins come from registers of the using unit and the read data go to its
# read register, as in the block.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set wrapper_inputs [get_ports {rst_n csb web address* write_data*}]
set_input_delay -clock clk -max 1.0 $wrapper_inputs
set_input_delay -clock clk -min 0.0 $wrapper_inputs
set_output_delay -clock clk -max 2.0 [get_ports read_data*]
set_output_delay -clock clk -min 0.0 [get_ports read_data*]
set_load 0.010 [get_ports read_data*]
