create_clock -name clk_core -period 12.12 [get_ports clk_core]
create_clock -name clk_link -period 16.0 [get_ports clk_link]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_case_analysis 0 [get_ports test_mode]
