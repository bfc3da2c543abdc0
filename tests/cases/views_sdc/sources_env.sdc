create_clock -name clk_core -period 12.12 [get_ports clk_core]
source sourced_env.tcl
