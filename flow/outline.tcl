set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# macro clusters
set line_buffer [$db findMaster $::env(LINE_BUFFER_MACRO)]
set table [$db findMaster $::env(TABLE_MACRO)]
set line_buffer_width [expr {[$line_buffer getWidth] / double($dbu)}]
set line_buffer_height [expr {[$line_buffer getHeight] / double($dbu)}]
set table_width [expr {[$table getWidth] / double($dbu)}]
set table_height [expr {[$table getHeight] / double($dbu)}]
lassign $::env(MACRO_HALO) halo_x halo_y
set pair_gap [expr {2 * $halo_x}]

set west_width [expr {2 * $line_buffer_width + $pair_gap}]
set east_width [expr {max($line_buffer_width, 2 * $table_width + $pair_gap)}]
set min_core_height [expr {max(2 * $line_buffer_height + $::env(WEST_CHANNEL),
                               $line_buffer_height + $table_height + $::env(EAST_CHANNEL))}]

# keep-out: pair gaps and the halos toward the logic
# Each macro row is flush with the core edge behind it, so only its side toward
# the middle and its side toward the channel carry a halo.
proc row_keepout {widths height pair_gap halo_x halo_y} {
  set row_width [expr {[tcl::mathop::+ {*}$widths] + ([llength $widths] - 1) * $pair_gap + $halo_x}]
  set macros 0.0
  foreach width $widths {
    set macros [expr {$macros + $width * $height}]
  }
  return [expr {$row_width * ($height + $halo_y) - $macros}]
}
set keepout [expr {
  2 * [row_keepout [list $line_buffer_width $line_buffer_width] $line_buffer_height $pair_gap $halo_x $halo_y]
  + [row_keepout [list $line_buffer_width] $line_buffer_height $pair_gap $halo_x $halo_y]
  + [row_keepout [list $table_width $table_width] $table_height $pair_gap $halo_x $halo_y]}]

set core_area [expr {$macro_area + $keepout + $cell_area / $::env(START_UTILIZATION)}]

# outline
# Die height from (aspect * h - 2c)(h - 2c) = core area, with c the corridor
# between core and die edge. Where the macro columns are taller, the core takes
# their height and the die is made no narrower than 3.4 times its height.
set site_width 0.46
set row_height 2.72
set core_x0 [expr {ceil($::env(DIE_CORRIDOR) / $site_width) * $site_width}]
set core_y0 [expr {ceil($::env(DIE_CORRIDOR) / $row_height) * $row_height}]
set aspect $::env(DIE_ASPECT_RATIO)
set b [expr {2 * ($aspect * $core_y0 + $core_x0)}]
set c [expr {4 * $core_x0 * $core_y0 - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
set core_height [expr {max($die_height - 2 * $core_y0, $min_core_height)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {max($core_area / $core_height, 3.4 * ($core_height + 2 * $core_y0) - 2 * $core_x0)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# The outline was frozen with the RTL. The derivation above still runs, so that
# the report shows how far the netlist has moved from it.
set derived_width $core_width
set derived_height $core_height
set core_width $::env(FROZEN_CORE_WIDTH)
set core_height $::env(FROZEN_CORE_HEIGHT)

set middle_width [expr {$core_width - $west_width - $east_width - 2 * $halo_x}]
if {$middle_width < 600} {
  utl::error FLW 902 "middle region only [format %.0f $middle_width] um wide; rearrange the clusters"
}

set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]

# The stock floorplan step reads these right after this hook.
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_x1 $die_y1]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]

set report [open $::env(REPORTS_DIR)/2_outline.txt w]
foreach {name value} [list \
    derived_core_width_um $derived_width \
    derived_core_height_um $derived_height \
    cell_area_um2 $cell_area \
    macro_area_um2 $macro_area \
    keepout_area_um2 $keepout \
    core_area_target_um2 $core_area \
    core_width_um [expr {$core_x1 - $core_x0}] \
    core_height_um [expr {$core_y1 - $core_y0}] \
    die_width_um $die_x1 \
    die_height_um $die_y1 \
    die_aspect [expr {$die_x1 / $die_y1}] \
    middle_width_um $middle_width \
    start_utilization [expr {$cell_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area - $keepout)}]] {
  puts $report [format "%-22s %.3f" $name $value]
  puts [format "outline %-22s %.3f" $name $value]
}
close $report
