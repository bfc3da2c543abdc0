create_clock -name clk_core -period 12.12 [get_ports clk_core]
set_clock_uncertainty -setup $::env(SETUP_UNCERTAINTY) [all_clocks]
