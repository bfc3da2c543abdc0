source [file join [file dirname [info script]] columns.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
lassign $::env(MACRO_HALO) halo_x halo_y

lassign [column_layout $core_width $core_height] places channels
set instances [column_instances]
set wanted [dict create line_buffer 0 table 0]
foreach place $places {
  dict incr wanted [lindex $place 0]
}
dict for {kind count} $wanted {
  if {[llength [dict get $instances $kind]] != $count} {
    utl::error FLW 926 "the arrangement has $count $kind macros, the netlist [llength [dict get $instances $kind]]"
  }
}

# macros
foreach place $places {
  lassign $place kind orient x0 y0 x1 y1 side
  set inst [lindex [dict get $instances $kind] 0]
  dict set instances $kind [lrange [dict get $instances $kind] 1 end]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x0 + $x0}] [expr {$core_y0 + $y0}]] \
    -orientation $orient -exact
  puts [format "macro %-36s %-5s %-4s at (%.2f, %.2f)" [$inst getName] $side $orient [expr {$core_x0 + $x0}] [expr {$core_y0 + $y0}]]
}

# channel mouths and bodies
# Soft blockages keep the global placer from the end of each channel that
# opens on the middle region, where all of its nets leave it. Other logic is
# held to a lower density in the channel body, where the pin registers stand.
foreach channel $channels {
  lassign $channel x0 y0 x1 y1 side
  set y0 [expr {$core_y0 + $y0 + $halo_y}]
  set y1 [expr {$core_y0 + $y1 - $halo_y}]
  if {$side eq "west"} {
    set mouth_x1 [expr {$core_x0 + $x1}]
    create_blockage -soft -region [list [expr {$mouth_x1 - $::env(CHANNEL_MOUTH)}] $y0 [expr {$mouth_x1 + $halo_x}] $y1]
    create_blockage -max_density $::env(CHANNEL_DENSITY) -region [list $core_x0 $y0 [expr {$mouth_x1 - $::env(CHANNEL_MOUTH)}] $y1]
  } else {
    set mouth_x0 [expr {$core_x0 + $x0}]
    create_blockage -soft -region [list [expr {$mouth_x0 - $halo_x}] $y0 [expr {$mouth_x0 + $::env(CHANNEL_MOUTH)}] $y1]
    create_blockage -max_density $::env(CHANNEL_DENSITY) -region [list [expr {$mouth_x0 + $::env(CHANNEL_MOUTH)}] $y0 $core_x1 $y1]
  }
}

source [file join [file dirname [info script]] pins.tcl]
