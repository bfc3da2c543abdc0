# port budgets from the built tree
# The constraints count the port delays from the mean clock arrival at the
# registers once the tree stands, so they are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold at both corners
repair_timing_helper

# legalization
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set summary_file $::env(REPORTS_DIR)/4_cts_repair.rpt
source [file join [file dirname [info script]] timing_summary.tcl]
