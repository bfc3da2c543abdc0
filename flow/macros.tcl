set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
lassign $::env(MACRO_HALO) halo_x halo_y
set pair_gap [expr {2 * $halo_x}]

proc macros_of {block master_name count} {
  set insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend insts $inst
    }
  }
  if {[llength $insts] != $count} {
    utl::error FLW 903 "expected $count instances of $master_name, found [llength $insts]"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}
set line_buffers [macros_of $block $::env(LINE_BUFFER_MACRO) 5]
set tables [macros_of $block $::env(TABLE_MACRO) 2]

set line_buffer_width [expr {[[[lindex $line_buffers 0] getMaster] getWidth] / double($dbu)}]
set line_buffer_height [expr {[[[lindex $line_buffers 0] getMaster] getHeight] / double($dbu)}]
set table_width [expr {[[[lindex $tables 0] getMaster] getWidth] / double($dbu)}]
set table_height [expr {[[[lindex $tables 0] getMaster] getHeight] / double($dbu)}]

# south row height
# A south-row macro's top edge faces its channel; one 0.8 um above a multiple
# of 6.9 um routed, where 2.5 and 3.6 um overflowed, so each south row is raised
# by less than 6.9 um from the core edge and the rows under it are cut.
proc south_row_y {core_y0 height} {
  set raise [expr {fmod(0.8 - ($core_y0 + $height), 6.9)}]
  if {$raise < 0} {
    set raise [expr {$raise + 6.9}]
  }
  return [expr {round(($core_y0 + $raise) * 200) / 200.0}]
}
set line_buffer_south_y [south_row_y $core_y0 $line_buffer_height]
set table_south_y [south_row_y $core_y0 $table_height]
set line_buffer_north_y [expr {$core_y1 - $line_buffer_height}]

# placement
# Port 0 has its pins on the south edge and the lower west edge. North-row
# macros stay R0 and south-row macros are MX, so the south edge faces the
# channel; the western macro of each pair is mirrored about the vertical axis
# as well (MY, R180), so that both macros' west-edge pins face the pair gap.
set west_x1 [expr {$core_x0 + $line_buffer_width + $pair_gap}]
set east_x0 [expr {$core_x1 - $line_buffer_width}]
set table_x0 [expr {$core_x1 - 2 * $table_width - $pair_gap}]
set table_x1 [expr {$core_x1 - $table_width}]
set placements [list \
  [lindex $line_buffers 0] $core_x0 $line_buffer_north_y MY \
  [lindex $line_buffers 1] $west_x1 $line_buffer_north_y R0 \
  [lindex $line_buffers 2] $core_x0 $line_buffer_south_y R180 \
  [lindex $line_buffers 3] $west_x1 $line_buffer_south_y MX \
  [lindex $line_buffers 4] $east_x0 $line_buffer_north_y R0 \
  [lindex $tables 0] $table_x0 $table_south_y R180 \
  [lindex $tables 1] $table_x1 $table_south_y MX]
foreach {inst x y orient} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# channel mouths
# Soft blockages keep the global placer from filling the ends of the channels
# that open to the middle, where all of a cluster's nets leave it.
set channel_y1 [expr {$line_buffer_north_y - $halo_y}]
set west_mouth_x1 [expr {$west_x1 + $line_buffer_width}]
set west_channel_y0 [expr {$line_buffer_south_y + $line_buffer_height + $halo_y}]
create_blockage -soft -region [list \
  [expr {$west_mouth_x1 - $::env(CHANNEL_MOUTH)}] $west_channel_y0 \
  [expr {$west_mouth_x1 + $halo_x}] $channel_y1]

set east_channel_y0 [expr {$table_south_y + $table_height + $halo_y}]
create_blockage -soft -region [list \
  [expr {$east_x0 - $halo_x}] $east_channel_y0 \
  [expr {$east_x0 + $::env(CHANNEL_MOUTH)}] $channel_y1]

source [file join [file dirname [info script]] pins.tcl]
