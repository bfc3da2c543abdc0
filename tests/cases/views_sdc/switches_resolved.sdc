# clocks
create_clock -name clk_core -period 12.12 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [all_clocks]

# test pins
# Functional mode holds the test pins.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is held as well.
set_case_analysis 0 [get_ports scan_en]

set_max_transition 0.5 [current_design]
