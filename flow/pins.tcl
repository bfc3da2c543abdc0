set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_center [expr {([$die xMin] + [$die xMax]) / 2}]
lassign $::env(MACRO_HALO) halo_x halo_y

# middle region between the macro clusters
set middle_x0 [$die xMin]
set middle_x1 [$die xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $die_center} {
    set middle_x0 [expr {max($middle_x0, [$box xMax])}]
  } else {
    set middle_x1 [expr {min($middle_x1, [$box xMin])}]
  }
}
set middle_x0 [expr {$middle_x0 / double($dbu) + $halo_x}]
set middle_x1 [expr {$middle_x1 / double($dbu) - $halo_x}]
set spans [dict create south [list $middle_x0 $middle_x1] north [list $middle_x0 $middle_x1]]

# free span of each edge
# With macros standing on both edges in different places, each edge takes the
# widest span that the macros on it and their halos leave free.
set edge_spans [expr {[info exists ::env(PIN_SPAN)] && $::env(PIN_SPAN) eq "edge"}]
if {$edge_spans} {
  set core [$block getCoreArea]
  set edge_tolerance [expr {7 * $dbu}]
  foreach edge {south north} {
    set taken {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {($edge eq "south" && [$box yMin] - [$core yMin] <= $edge_tolerance)
          || ($edge eq "north" && [$core yMax] - [$box yMax] <= $edge_tolerance)} {
        lappend taken [list [expr {[$box xMin] / double($dbu) - $halo_x}] [expr {[$box xMax] / double($dbu) + $halo_x}]]
      }
    }
    set best {0 0}
    set x [expr {[$core xMin] / double($dbu)}]
    foreach interval [concat [lsort -real -index 0 $taken] [list [list [expr {[$core xMax] / double($dbu)}] Inf]]] {
      lassign $interval low high
      if {$low - $x > [lindex $best 1] - [lindex $best 0]} {
        set best [list $x $low]
      }
      set x [expr {max($x, $high)}]
    }
    dict set spans $edge $best
    puts [format "pins: %s edge from x = %.2f to %.2f um" $edge {*}$best]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# south edge: results, clocks, resets and scan
# The clocks sit at the centre of the edge, between two halves of the result
# bus, so that the tree starts in the middle of the logic.
set south [concat \
  [bus scan_in 17] [lrange [bus res_data 64] 0 31] \
  res_valid res_ready rst_core_n clk_core \
  clk_link rst_link_n test_mode scan_en \
  [lrange [bus res_data 64] 32 63] [bus scan_out 17]]

# north edge: link
set north [concat link_valid [bus link_data 32] link_ready]

# pins on met2 tracks, evenly spaced and centred on the middle region, each
# 1 um long with its centre 0.5 um inside the die edge
set track_pitch 0.46
set track_offset 0.23
set pitch [expr {floor(($middle_x1 - $middle_x0) / ([llength $south] + 1) / $track_pitch) * $track_pitch}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
foreach {edge pins y} [list south $south 0.5 north $north [expr {$die_y1 - 0.5}]] {
  lassign [dict get $spans $edge] span_x0 span_x1
  if {$edge_spans} {
    set pitch [expr {floor(($span_x1 - $span_x0) / ([llength $pins] + 1) / $track_pitch) * $track_pitch}]
  }
  set center [expr {($span_x0 + $span_x1) / 2}]
  set x [expr {$center - ([llength $pins] - 1) * $pitch / 2}]
  foreach pin $pins {
    if {[$block findBTerm $pin] == "NULL"} {
      utl::error FLW 904 "port $pin not found"
    }
    set track_x [expr {round(($x - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
    place_pin -pin_name $pin -layer met2 -location [list $track_x $y] -pin_size {0.28 1.0} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    utl::error FLW 905 "port [$bterm getName] has no place on the floorplan"
  }
}
