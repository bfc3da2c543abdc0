create_clock -name clk_core -period [lindex [array get env CORE_PERIOD] 1] [get_ports clk_core]
