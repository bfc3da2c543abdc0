# clocks
create_clock -name clk_core -period 12.12 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [all_clocks]

# The flow adds the planned skew until the tree is built.
if {[info exists ::env(CLOCK_PLAN_SKEW)] && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set_clock_uncertainty -setup [expr {0.3 + $::env(CLOCK_PLAN_SKEW)}] [get_clocks clk_core]
}

# test pins
if {![info exists ::env(TEST_PINS_FREE)] || !$::env(TEST_PINS_FREE)} {
  # Functional mode holds the test pins.
  set_case_analysis 0 [get_ports test_mode]
  if {[info exists ::env(TEST_PINS_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
  } else {
    # Scan enable is held as well.
    set_case_analysis 0 [get_ports scan_en]
  }
}

# The flow bounds the free test pins.
if {[info exists ::env(TEST_PINS_FREE)] && $::env(TEST_PINS_FREE)} {
  set_max_delay 32.0 -from [get_ports {test_mode scan_en}]
}

set_max_transition 0.5 [current_design]
