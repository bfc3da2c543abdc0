# timing summary
# Setup is read at the slow corner and hold at the fast one. The caller names
# the report file.
sta::redirect_file_begin $summary_file
puts "setup, worst over the corners"
report_worst_slack -max -digits 3
report_tns -max -digits 3
puts "hold, worst over the corners"
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -scenes slow -max_delay -recovery -digits 3
report_check_types -scenes fast -min_delay -removal -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -digits 3
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_clock_latency -digits 3
report_design_area
sta::redirect_file_end
set summary [open $summary_file]
puts [read $summary]
close $summary
