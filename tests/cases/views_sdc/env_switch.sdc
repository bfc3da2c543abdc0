create_clock -name clk_core -period 12.12 [get_ports clk_core]
if {[info exists ::env(TEST_PINS_FREE)] && $::env(TEST_PINS_FREE)} {
  set_max_delay 32.0 -from [get_ports {test_mode scan_en}]
}
