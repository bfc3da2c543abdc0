# timing on the extracted wires
set summary_file $::env(REPORTS_DIR)/6_final_timing.rpt
source [file join [file dirname [info script]] timing_summary.tcl]
