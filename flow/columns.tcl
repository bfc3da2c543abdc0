# Macro columns against the west and east core edges, and one macro as the
# pair of the east column's macro of its kind, on the north or south edge.
# The outline and the macro placement both take their geometry from
# column_layout, so that the keep-out that sized the outline is the one that
# the macros leave.

proc column_masters {} {
  set masters [dict create \
    line_buffer [[ord::get_db] findMaster $::env(LINE_BUFFER_MACRO)] \
    table [[ord::get_db] findMaster $::env(TABLE_MACRO)]]
  dict for {kind master} $masters {
    if {$master == "NULL"} {
      utl::error FLW 920 "no master for the $kind macro"
    }
  }
  return $masters
}

proc column_entries {setting} {
  set entries {}
  foreach entry $::env($setting) {
    lassign [split $entry :] kind orient
    if {$kind ni {line_buffer table} || $orient ni {R0 MX MY R180}} {
      utl::error FLW 921 "$setting entry $entry is not kind:orientation"
    }
    lappend entries $kind $orient
  }
  return $entries
}

# port 0's data pins lie on the master's south edge
proc port0_up {orient} {
  return [expr {$orient in {MX R180}}]
}

# Places relative to the core's lower left corner, in um: a list of
# {kind orient x0 y0 x1 y1 column} in the order west column (south to north),
# east column (south to north), pair, and the channels as {x0 y0 x1 y1 side}.
proc column_layout {core_width core_height} {
  set masters [column_masters]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $::env(MACRO_HALO) halo_x halo_y
  set places {}
  set channels {}
  foreach side {west east} setting {MACRO_COLUMN_WEST MACRO_COLUMN_EAST} {
    set entries [column_entries $setting]
    set heights {}
    set widths {}
    foreach {kind orient} $entries {
      set master [dict get $masters $kind]
      lappend widths [expr {[$master getWidth] / double($dbu)}]
      lappend heights [expr {[$master getHeight] / double($dbu)}]
    }

    # channel widths
    # A channel that two port 0 edges face takes what the column leaves over.
    set gaps {}
    set shared 0
    set fixed 0.0
    set orients [lmap {kind orient} $entries {set orient}]
    for {set i 0} {$i < [llength $orients] - 1} {incr i} {
      set faces [expr {[port0_up [lindex $orients $i]] + ![port0_up [lindex $orients [expr {$i + 1}]]]}]
      if {$faces == 2} {
        lappend gaps shared
        incr shared
      } else {
        set gap [expr {$faces == 1 ? $::env(MACRO_CHANNEL) : 2 * $halo_y}]
        lappend gaps $gap
        set fixed [expr {$fixed + $gap}]
      }
    }
    set left_over [expr {$core_height - [tcl::mathop::+ {*}$heights] - $fixed}]
    if {$shared == 0} {
      utl::error FLW 922 "the $side column has no channel that two port 0 edges face"
    }
    set shared_gap [expr {$left_over / $shared}]
    set gaps [lmap gap $gaps {expr {$gap eq "shared" ? $shared_gap : $gap}}]

    set y 0.0
    set index 0
    foreach {kind orient} $entries width $widths height $heights {
      set x0 [expr {$side eq "west" ? 0.0 : $core_width - $width}]
      lappend places [list $kind $orient $x0 $y [expr {$x0 + $width}] [expr {$y + $height}] $side]
      if {$index < [llength $gaps]} {
        set gap [lindex $gaps $index]
        set span [expr {max($width, [lindex $widths [expr {$index + 1}]])}]
        set cx0 [expr {$side eq "west" ? 0.0 : $core_width - $span}]
        lappend channels [list $cx0 [expr {$y + $height}] [expr {$cx0 + $span}] [expr {$y + $height + $gap}] $side $gap]
        set y [expr {$y + $height + $gap}]
      }
      incr index
    }
  }

  # pair beside the east column's macro of its kind
  lassign [split $::env(MACRO_PAIR) :] kind orient edge
  if {$kind ni {line_buffer table} || $orient ni {R0 MX MY R180} || $edge ni {north south}} {
    utl::error FLW 923 "MACRO_PAIR $::env(MACRO_PAIR) is not kind:orientation:edge"
  }
  set neighbour {}
  foreach place $places {
    lassign $place place_kind - x0 y0 - y1 side
    set at_edge [expr {$edge eq "north" ? abs($y1 - $core_height) < 0.01 : abs($y0) < 0.01}]
    if {$side eq "east" && $place_kind eq $kind && $at_edge} {
      set neighbour $place
    }
  }
  if {$neighbour eq ""} {
    utl::error FLW 924 "the east column has no $kind macro on its $edge edge for the pair"
  }
  set master [dict get $masters $kind]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x1 [expr {[lindex $neighbour 2] - 2 * $halo_x}]
  set y0 [expr {$edge eq "north" ? $core_height - $height : 0.0}]
  lappend places [list $kind $orient [expr {$x1 - $width}] $y0 $x1 [expr {$y0 + $height}] pair]

  foreach channel $channels {
    if {[lindex $channel 5] < $::env(MACRO_CHANNEL) - 0.005} {
      utl::error FLW 925 "a [lindex $channel 4] channel is only [format %.1f [lindex $channel 5]] um, under $::env(MACRO_CHANNEL) um"
    }
  }
  return [list $places $channels]
}

# area of a union of boxes {x0 y0 x1 y1}, by strips between their x edges
proc union_area {boxes} {
  set edges [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set area 0.0
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set xa [lindex $edges $i]
    set xb [lindex $edges [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      if {[lindex $box 0] <= $xa && [lindex $box 2] >= $xb} {
        lappend spans [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set covered 0.0
    set end -Inf
    foreach span [lsort -real -index 0 $spans] {
      lassign $span low high
      if {$high <= $end} {
        continue
      }
      set covered [expr {$covered + $high - max($low, $end)}]
      set end $high
    }
    set area [expr {$area + $covered * ($xb - $xa)}]
  }
  return $area
}

# halo boxes clipped to the core, less the macros
proc column_keepout {places core_width core_height} {
  lassign $::env(MACRO_HALO) halo_x halo_y
  set halos {}
  set macros 0.0
  foreach place $places {
    lassign $place - - x0 y0 x1 y1
    lappend halos [list [expr {max(0.0, $x0 - $halo_x)}] [expr {max(0.0, $y0 - $halo_y)}] \
      [expr {min($core_width, $x1 + $halo_x)}] [expr {min($core_height, $y1 + $halo_y)}]]
    set macros [expr {$macros + ($x1 - $x0) * ($y1 - $y0)}]
  }
  return [expr {[union_area $halos] - $macros}]
}

# instances of each kind in name order
proc column_instances {} {
  set block [ord::get_db_block]
  set found [dict create line_buffer {} table {}]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    foreach kind {line_buffer table} setting {LINE_BUFFER_MACRO TABLE_MACRO} {
      if {$name eq $::env($setting)} {
        dict lappend found $kind $inst
      }
    }
  }
  dict for {kind insts} $found {
    dict set found $kind [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
  }
  return $found
}
