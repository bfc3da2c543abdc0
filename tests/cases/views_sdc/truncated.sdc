create_clock -name clk_core -period 12.12 [get_ports clk_core]
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {rst_core_n
