source [file join [file dirname [info script]] columns.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The floorplan check works the start utilization out again from this
# netlist, the placed macros and their halos.
write_verilog $::env(RESULTS_DIR)/2_scan_netlist.v

# cell area of the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core from the area and the die aspect
# The keep-out depends on the core only through where the columns meet, so a
# few rounds settle it.
set site_width 0.46
set row_height 2.72
set core_x0 [expr {ceil($::env(DIE_CORRIDOR) / $site_width) * $site_width}]
set core_y0 [expr {ceil($::env(DIE_CORRIDOR) / $row_height) * $row_height}]
set aspect $::env(DIE_ASPECT_RATIO)
set core_width 2000.0
set core_height 1400.0
for {set round 0} {$round < 8} {incr round} {
  lassign [column_layout $core_width $core_height] places
  set keepout [column_keepout $places $core_width $core_height]
  set core_area [expr {$macro_area + $keepout + $cell_area / $::env(START_UTILIZATION)}]
  # (aspect (h + 2 y0) - 2 x0) h = core area
  set b [expr {2 * ($aspect * $core_y0 - $core_x0)}]
  set core_height [expr {(-$b + sqrt($b * $b + 4 * $aspect * $core_area)) / (2 * $aspect)}]
  set core_width [expr {$core_area / $core_height}]
}
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
lassign [column_layout $core_width $core_height] places channels
set keepout [column_keepout $places $core_width $core_height]

set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]

# The stock floorplan step reads these right after this hook.
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_x1 $die_y1]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]

set report [open $::env(REPORTS_DIR)/2_outline.txt w]
set figures [list \
  cell_area_um2 $cell_area \
  macro_area_um2 $macro_area \
  keepout_area_um2 $keepout \
  core_area_target_um2 $core_area \
  core_width_um $core_width \
  core_height_um $core_height \
  die_width_um $die_x1 \
  die_height_um $die_y1 \
  die_area_um2 [expr {$die_x1 * $die_y1}] \
  die_aspect [expr {$die_x1 / $die_y1}] \
  start_utilization [expr {$cell_area / ($core_width * $core_height - $macro_area - $keepout)}]]
foreach channel $channels {
  lassign $channel - y0 - - side gap
  lappend figures [format "%s_channel_at_%.0f_um" $side [expr {$core_y0 + $y0}]] $gap
}
foreach {name value} $figures {
  puts $report [format "%-26s %.3f" $name $value]
  puts [format "outline %-26s %.3f" $name $value]
}
close $report
