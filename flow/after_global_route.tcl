# overflow
# The router ends with overflow against the adjusted capacity when it can
# still find free tracks, and reports it without an error. Detailed routing
# starts only from a global route that fits, so any overflow stops here. The
# report of the last incremental route is written only where edges are full,
# and the make rule removes old reports before the stage.
proc overflow_of {report_file} {
  set overflow 0
  set edges 0
  if {[file exists $report_file]} {
    set report [open $report_file]
    foreach {- tracks} [regexp -all -inline {usage:\d+ congestion:(\d+)} [read $report]] {
      if {$tracks > 0} {
        incr overflow $tracks
        incr edges
      }
    }
    close $report
  }
  return [list $overflow $edges]
}
set report_file $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
lassign [overflow_of $report_file] overflow edges
# The incremental updates after the repairs reroute only the nets that they
# touched, around a few hundred new hold buffers, and have left one to five
# tracks of overflow where the full route of the same stage had none. The
# whole design is then routed once more from the start.
if {$overflow > 0} {
  puts "global route: the updates after repair left $overflow tracks on $edges gcell edges; all nets are routed again"
  set report_file $::env(REPORTS_DIR)/congestion_rerouted.rpt
  global_route -congestion_report_file $report_file {*}$::env(GLOBAL_ROUTE_ARGS)
  lassign [overflow_of $report_file] overflow edges
}
if {$overflow > 0} {
  utl::error FLW 942 "global route overflows by $overflow tracks on $edges gcell edges, listed in [file tail $report_file]"
}
puts "global route: no overflow"

# antenna repair on the global routes
# The run-time SRAM views give every macro input a gate area, so the nets into
# the macros are judged too. The margin keeps the detailed routes, which stray
# a little from the global ones, under the rule's ratios.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.rpt

# The stock step wrote the guides before this hook.
write_guides $::env(RESULTS_DIR)/route.guide
