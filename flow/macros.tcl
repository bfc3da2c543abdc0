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

# rows
# Both rows stand flush with their core edges. Raising a south row to put its
# top edge just above a line of the 6.9 um routing grid took up to 6.9 um out
# of its channel, and the east channel overflowed for it.
set south_y $core_y0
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
  [lindex $line_buffers 2] $core_x0 $south_y R180 \
  [lindex $line_buffers 3] $west_x1 $south_y MX \
  [lindex $line_buffers 4] $east_x0 $line_buffer_north_y R0 \
  [lindex $tables 0] $table_x0 $south_y R180 \
  [lindex $tables 1] $table_x1 $south_y MX]
foreach {inst x y orient} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# channel mouths
# Soft blockages keep the global placer from filling the ends of the channels
# that open to the middle, where all of a cluster's nets leave it.
set channel_y1 [expr {$line_buffer_north_y - $halo_y}]
set west_mouth_x1 [expr {$west_x1 + $line_buffer_width}]
set west_channel_y0 [expr {$south_y + $line_buffer_height + $halo_y}]
create_blockage -soft -region [list \
  [expr {$west_mouth_x1 - $::env(CHANNEL_MOUTH)}] $west_channel_y0 \
  [expr {$west_mouth_x1 + $halo_x}] $channel_y1]

set east_channel_y0 [expr {$south_y + $table_height + $halo_y}]
create_blockage -soft -region [list \
  [expr {$east_x0 - $halo_x}] $east_channel_y0 \
  [expr {$east_x0 + $::env(CHANNEL_MOUTH)}] $channel_y1]

# channel bodies
# The pin registers of the macros stand in the channels. Other logic is held
# to a lower density there, because the macro buses already take most of the
# channel's horizontal tracks on their way to the middle.
create_blockage -max_density $::env(CHANNEL_DENSITY) -region [list \
  $core_x0 $west_channel_y0 \
  [expr {$west_mouth_x1 - $::env(CHANNEL_MOUTH)}] $channel_y1]
create_blockage -max_density $::env(CHANNEL_DENSITY) -region [list \
  $table_x0 $east_channel_y0 \
  $core_x1 $channel_y1]

source [file join [file dirname [info script]] pins.tcl]
