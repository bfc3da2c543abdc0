set flow_dir [file dirname [info script]]
set work $::env(ECO_WORK)
set final $::env(ECO_FINAL)
set spares $::env(ECO_SPARES)
source $flow_dir/eco_database.tcl

# libraries at both corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# constraints as after the clock tree
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# The patch changes metal and vias alone. Every cell of the start, fill and
# taps too, keeps its master and place, and the end is held to this list.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
  }
  return $places
}
set start_places [cell_places]

# spares
# A spare is free while its outputs drive nothing and its inputs, the clock
# aside, sit on tie cells. A spare register sits in a scan chain, so its scan
# pins and the next scan data pin on its output do not count as use.
proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[$iterm getInst] getMaster]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          return 0
        }
      }
      return 1
    }
  }
  return 0
}

proc spare_is_free {inst} {
  set chained [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load ne $iterm && !($chained && [[$load getMTerm] getName] eq "SCD")} {
          return 0
        }
      }
      foreach port [$net getBTerms] {
        if {!($chained && [string match scan_out* [$port getName]])} {
          return 0
        }
      }
    } elseif {$pin eq "CLK" || ($chained && $pin in {SCD SCE})} {
      continue
    } elseif {![tie_net $net]} {
      return 0
    }
  }
  return 1
}

proc spare_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::spares [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc free_spares {} {
  set free {}
  foreach inst [spare_cells] {
    if {[spare_is_free $inst]} {
      lappend free [$inst getName]
    }
  }
  return $free
}

set start_free [free_spares]
if {[llength [spare_cells]] == 0} {
  utl::error FLW 960 "no cell matches the spares' pattern $spares"
}

source $flow_dir/routing_layers.tcl
source $flow_dir/global_route.tcl

# The patch is routed against the whole track supply, as in the ECO that
# adds cells: the reserves of the full route keep room for wires not yet
# drawn, and every wire of the start already stands.
foreach layer {met1 met2 met3 met4 met5} {
  set_global_routing_layer_adjustment $layer 0
}
global_route -start_incremental

# patch
write_connectivity $work/database.txt
exec $::env(FLOW_PYTHON) $flow_dir/eco_patch.py {*}[patch_arguments $work] --metal-only
print_patch_report $work

proc eco_cell {name args} {
  utl::error FLW 961 "the metal-only patch asks for a new cell $name"
}

proc eco_remove {name} {
  utl::error FLW 962 "the metal-only patch asks to remove $name"
}

proc eco_remove_net {name} {
  utl::error FLW 963 "the metal-only patch asks to remove the net $name"
}

# input pins that the patch puts on each net, for the buffers below
rename eco_connect eco_connect_pin
proc eco_connect {inst_name pin net_name} {
  eco_connect_pin $inst_name $pin $net_name
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin]
  if {![$iterm isOutputSignal]} {
    lappend ::eco_loads($net_name) [list $inst_name $pin]
  }
}

# Spare cells and their tie nets are dont_touch, which bars new connections,
# so the mark is lifted for the session and set again at the end.
set kept_untouched {}
foreach inst [spare_cells] {
  foreach object [concat [list $inst] [lmap iterm [$inst getITerms] {$iterm getNet}]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept_untouched $object
    }
  }
}

source $work/patch.tcl
puts "patch: [llength $eco_spare_cells] spares taken, wires of [destroy_wires $eco_touched_nets] nets removed"

# An edit may keep its long nets to the lower layers, where they cross the
# clock tree's upper-layer wires with little coupling.
if {[info exists eco_route_layers]} {
  foreach {layers names} $eco_route_layers {
    foreach name $names {
      set_net_routing -layers $layers $name
    }
    puts "patch: [llength $names] nets kept to $layers"
  }
}

# routes
# Cells cannot move, so a global route that overflows stops the revision.
# A route of nets moved off the wires of given nets (below) may overflow
# beside them; the detailed route judges it.
proc route_changes {name {blocked 0}} {
  set report_file $::work/congestion_$name.rpt
  file delete $report_file
  global_route -end_incremental -congestion_report_file $report_file
  if {[file exists $report_file]} {
    set report [open $report_file]
    set overflow [regexp -all {usage:\d+ congestion:[1-9]} [read $report]]
    close $report
    if {$overflow > 0 && $blocked} {
      puts "global route of $name overflows on $overflow gcell edges beside the blocks"
    } elseif {$overflow > 0} {
      utl::error FLW 964 "global route of $name overflows on $overflow gcell edges, listed in [file tail $report_file]"
    }
  }
  # Bridges on upper metal cure antennas without cells.
  detailed_route -bridge_antennas -output_drc $::work/route_drc_$name.rpt -verbose 1
}

route_changes patch

# antennas
# A net that still breaks the rule takes the nearest free spare diode, taken
# from its tie net, and both nets are routed again.
proc load_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

proc nearest_diode {net} {
  set best ""
  foreach inst [spare_cells] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL" || ![spare_is_free $inst]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach point [load_points $net] {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 965 "no free spare diode is left for the antenna of [$net getName]"
  }
  return [lindex $best 1]
}

proc mend_antennas {} {
  set block [ord::get_db_block]
  for {set round 1} {1} {incr round} {
    set failing {}
    foreach name [lsort -unique [concat $::eco_touched_nets $::eco_extended_nets]] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [check_antennas -net $name] > 0} {
        lappend failing $net
      }
    }
    puts "antennas: [llength $failing] patch nets break the rule"
    if {[llength $failing] == 0} {
      return
    }
    if {$round > 3} {
      utl::error FLW 966 "antenna rule still broken on [llength $failing] nets after three rounds of spare diodes"
    }
    global_route -start_incremental
    set rerouted {}
    foreach net $failing {
      set diode [nearest_diode $net]
      foreach iterm [$diode getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$iterm getNet] ne "NULL"} {
          lappend rerouted [[$iterm getNet] getName]
          $iterm disconnect
        }
        $iterm connect $net
      }
      lappend rerouted [$net getName]
      lappend ::diodes [list [$diode getName] [$net getName]]
      lappend ::eco_extended_nets [$net getName]
      puts "antennas: [$diode getName] on [$net getName]"
    }
    destroy_wires [lsort -unique $rerouted]
    route_changes antenna_[incr ::antenna_round]
  }
}

set diodes {}
set antenna_round 0
mend_antennas

# slew, load and setup
# A net that the patch extends far can break the slew or load limit, and its
# new loads can slow a path that met. The new loads of such a net move behind
# the free spare buffer nearest to its driver. Each round costs another
# route, so it runs only on a miss.
# The patch's long new wires read up to 6% more slew in sign-off's extraction
# at the slow corner than in the flow's own rules (0.532 against under
# 0.5 ns), so the stage judges them with the kit's rules for the slow corner.
proc extract_wires {} {
  extract_parasitics -ext_model_file $::env(SLOW_RCX_RULES)
  write_spef $::work/$::env(ECO_TOP).spef
  read_spef $::work/$::env(ECO_TOP).spef
}

proc net_of_pin {name} {
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  return [expr {$net eq "" ? "" : [get_full_name $net]}]
}

# extended nets that miss a limit or lie on a failing setup path
proc missing_nets {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators -digits 3
  }
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line - pin_name]} {
      lappend nets [net_of_pin $pin_name]
    }
  }
  foreach end [find_timing_paths -path_delay max -group_path_count 50 -slack_max 0.0] {
    foreach pin [[$end path] pins] {
      lappend nets [net_of_pin [get_full_name $pin]]
    }
  }
  # The timer names nets without the database's escapes, so both are
  # compared as plain names.
  set keys {}
  foreach key [array names ::eco_loads] {
    dict set keys [plain_name $key] $key
  }
  set missing {}
  foreach name [lsort -unique $nets] {
    if {[dict exists $keys [plain_name $name]]} {
      lappend missing [dict get $keys [plain_name $name]]
    }
  }
  return [lsort -unique $missing]
}

proc plain_name {name} {
  return [string map [list "\\" ""] $name]
}

proc place_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer serves only if it lies nearer to the driver than the new loads do;
# the nearest serves best, since the driver is weak. One that repeats a spare
# buffer's net must also lie on the way to the loads and nearer to them than
# the buffer before it: the way through it may be longer than the direct one
# from the driver to the loads' centre by a quarter, or by 40 um on a short
# net, and the one nearest to halfway serves best. The candidates of a net
# are the free spare buffers that serve it, with that measure.
proc buffer_candidates {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [place_of [$iterm getInst]] x y
    }
  }
  if {![info exists x]} {
    return {}
  }
  set loads 0
  set count 0
  set sum_x 0
  set sum_y 0
  foreach load $::eco_loads($name) {
    lassign [place_of [$block findInst [lindex $load 0]]] load_x load_y
    incr loads [expr {abs($load_x - $x) + abs($load_y - $y)}]
    incr sum_x $load_x
    incr sum_y $load_y
    incr count
  }
  if {$count == 0} {
    return {}
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set direct [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
  set repeats [info exists ::repeated($name)]
  set allowed [expr {$repeats ? $direct + max(40 * [[ord::get_db_block] getDbUnitsPerMicron], $direct / 4) : Inf}]
  set candidates {}
  foreach inst [spare_cells] {
    if {[[$inst getMaster] getName] ne $::env(ECO_SPARE_BUFFER) || ![spare_is_free $inst]} {
      continue
    }
    lassign [place_of $inst] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    set onward [expr {abs($centre_x - $buffer_x) + abs($centre_y - $buffer_y)}]
    if {$distance * $count >= $loads || $distance + $onward > $allowed || ($repeats && $onward >= $direct)} {
      continue
    }
    lappend candidates [list [expr {$repeats ? abs($distance - $onward) : $distance}] $inst]
  }
  return $candidates
}

# A largest matching of nets to buffers within a bound, by augmenting paths,
# each net trying its nearest buffers first.
proc match_buffers {candidates bound} {
  set ::match_owner {}
  set ::match_of {}
  dict for {name -} $candidates {
    set ::match_seen {}
    augment $candidates $bound $name
  }
  return $::match_of
}

proc augment {candidates bound name} {
  foreach candidate [dict get $candidates $name] {
    lassign $candidate distance buffer
    if {$distance > $bound} {
      break
    }
    if {[dict exists $::match_seen $buffer]} {
      continue
    }
    dict set ::match_seen $buffer 1
    if {![dict exists $::match_owner $buffer] || [augment $candidates $bound [dict get $::match_owner $buffer]]} {
      dict set ::match_owner $buffer $name
      dict set ::match_of $name $buffer
      return 1
    }
  }
  return 0
}

proc buffer_loads {name buffer} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set output [odb::dbNet_create $block "[$buffer getName]_$name"]
  set rerouted [list $name [$output getName]]
  foreach iterm [$buffer getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm getNet] ne "NULL"} {
      lappend rerouted [[$iterm getNet] getName]
      $iterm disconnect
    }
    $iterm connect [expr {[$iterm isOutputSignal] ? $output : $net}]
  }
  foreach load $::eco_loads($name) {
    set iterm [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]]
    if {[$iterm getNet] eq $net} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  set ::buffered($name) 1
  lappend ::eco_extended_nets [$output getName]
  # The buffer's own net may miss in turn, and a later round may then repeat
  # it with a spare buffer between this one and the loads.
  set ::eco_loads([$output getName]) $::eco_loads($name)
  set ::repeated([$output getName]) 1
  puts "timing: [$buffer getName] drives the new loads of $name"
  return $rerouted
}

# A net that no spare buffer serves takes two free spare inverters in a
# row, the first beside its driver, which then drives only a short wire,
# and the second beside the first, which drives the new loads.
proc place_distance {first second} {
  lassign [place_of $first] x y
  lassign [place_of $second] other_x other_y
  return [expr {abs($other_x - $x) + abs($other_y - $y)}]
}

proc inverter_pair {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![info exists ::env(ECO_SPARE_INVERTER)]} {
    return {}
  }
  set loads 0
  set count 0
  foreach load $::eco_loads($name) {
    incr loads [place_distance $driver [$block findInst [lindex $load 0]]]
    incr count
  }
  set inverters {}
  foreach inst [spare_cells] {
    if {[[$inst getMaster] getName] eq $::env(ECO_SPARE_INVERTER) && [spare_is_free $inst]} {
      lappend inverters [list [place_distance $driver $inst] $inst]
    }
  }
  set inverters [lsort -real -index 0 $inverters]
  if {$count == 0 || [llength $inverters] < 2 || [lindex $inverters 0 0] * $count >= $loads} {
    return {}
  }
  set first [lindex $inverters 0 1]
  set seconds [lsort -real -index 0 [lmap item [lrange $inverters 1 end] {
    list [place_distance $first [lindex $item 1]] [lindex $item 1]
  }]]
  # The pair serves only as one repeater: the second inverter stands within
  # 40 um of the first.
  if {[lindex $seconds 0 0] > 40 * [[ord::get_db_block] getDbUnitsPerMicron]} {
    return {}
  }
  return [list $first [lindex $seconds 0 1]]
}

proc pair_loads {name first second} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set middle [odb::dbNet_create $block "[$first getName]_$name"]
  set output [odb::dbNet_create $block "[$second getName]_$name"]
  set rerouted [list $name [$middle getName] [$output getName]]
  foreach {inverter input result} [list $first $net $middle $second $middle $output] {
    foreach iterm [$inverter getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm getNet] ne "NULL"} {
        lappend rerouted [[$iterm getNet] getName]
        $iterm disconnect
      }
      $iterm connect [expr {[$iterm isOutputSignal] ? $result : $input}]
    }
  }
  foreach load $::eco_loads($name) {
    set iterm [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]]
    if {[$iterm getNet] eq $net} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  set ::buffered($name) 1
  lappend ::eco_extended_nets [$middle getName] [$output getName]
  set ::eco_loads([$output getName]) $::eco_loads($name)
  set ::repeated([$output getName]) 1
  puts "timing: [$first getName] and [$second getName] drive the new loads of $name"
  return $rerouted
}

for {set round 1} {1} {incr round} {
  extract_wires
  set misses [missing_nets]
  puts "timing: [llength $misses] extended nets miss a limit or lie on a failing path"
  set untried [lmap name $misses {expr {[info exists ::buffered($name)] ? [continue] : $name}}]
  if {[llength $misses] == 0} {
    break
  }
  if {$round > 3 || [llength $untried] == 0} {
    utl::warn FLW 969 "[llength $misses] extended nets still miss after [expr {$round - 1}] rounds of spare buffers: [lrange $misses 0 9]"
    break
  }
  global_route -start_incremental
  # The nets share the free buffers so that the longest wire from a driver to
  # its buffer is as short as it can be: the least bound under which as many
  # nets find a buffer as without one, each net within it taking the nearest.
  set candidates {}
  set bounds {}
  foreach name $untried {
    set ::buffered($name) 0
    set sorted [lsort -real -index 0 [buffer_candidates $name]]
    dict set candidates $name $sorted
    lappend bounds {*}[lmap candidate $sorted {lindex $candidate 0}]
  }
  set bounds [lsort -real -unique $bounds]
  set matching [match_buffers $candidates Inf]
  set most [dict size $matching]
  set low 0
  set high [expr {[llength $bounds] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[dict size [match_buffers $candidates [lindex $bounds $middle]]] == $most} {
      set high $middle
    } else {
      set low [expr {$middle + 1}]
    }
  }
  if {[llength $bounds] > 0} {
    set matching [match_buffers $candidates [lindex $bounds $low]]
    puts "timing: [dict size $matching] nets take a spare buffer, each within [expr {[lindex $bounds $low] / [[ord::get_db_block] getDbUnitsPerMicron]}] um of its driver, or of halfway for a repeat"
  }
  # Then each net moves to a nearer buffer that no net took, while one is left.
  set owner {}
  dict for {name buffer} $matching {
    dict set owner $buffer $name
  }
  for {set moved 1} {$moved} {} {
    set moved 0
    dict for {name buffer} $matching {
      foreach candidate [dict get $candidates $name] {
        lassign $candidate distance nearer
        if {$nearer eq $buffer} {
          break
        }
        if {![dict exists $owner $nearer]} {
          dict unset owner $buffer
          dict set owner $nearer $name
          dict set matching $name $nearer
          set moved 1
          break
        }
      }
    }
  }
  set rerouted {}
  dict for {name buffer} $matching {
    lappend rerouted {*}[buffer_loads $name $buffer]
  }
  foreach name $untried {
    if {$::buffered($name)} {
      continue
    }
    set pair [inverter_pair $name]
    if {$pair eq ""} {
      puts "timing: no free spare buffer or inverter pair lies between the driver and the new loads of $name"
      continue
    }
    lappend rerouted {*}[pair_loads $name {*}$pair]
  }
  if {$rerouted eq ""} {
    global_route -end_incremental
    utl::warn FLW 970 "[llength $misses] extended nets miss, and no spare buffer serves them: [lrange $misses 0 9]"
    break
  }
  destroy_wires [lsort -unique $rerouted]
  route_changes buffers_$round
  mend_antennas
}

# routes again of signal nets beside given nets (eco_database.tcl)
proc reroute_metal {} {
  route_changes beside_[incr ::beside_round] 1
}

# nets over a slew bound
# New wires beside a net that already misses the slew limit load it more
# (below). The constraints' limit is 0.5 ns on the whole design; the bound
# stands in for it while the nets are listed. The result is a dict of each
# net to its worst slew.
proc slew_over {bound} {
  extract_wires
  set_max_transition $bound [current_design]
  with_output_to_variable text {
    report_check_types -max_slew -violators -digits 4
  }
  set_max_transition 0.5 [current_design]
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+/\S+)\s+\S+\s+(\S+)\s+-\S+\s+\(VIOLATED\)} $line - pin_name slew]} {
      set net [get_nets -quiet -of_objects [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]]
      if {$net eq ""} {
        error "slew: no net on $pin_name"
      }
      set name [get_full_name $net]
      if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
        dict set nets $name $slew
      }
    }
  }
  return $nets
}

# places beside the given nets' wires that no wire takes, blocked while
# other nets are routed again (free_beside.py, whose options follow the
# label); the blocks stay in ::guard_blocks until free_guards takes them
# away and routes once more
set guard_blocks {}
proc guard_nets {names label args} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set listed [open $::work/guarded_$label.txt w]
  puts $listed [join $names "\n"]
  close $listed
  write_def $::work/guard.def
  exec $::env(FLOW_PYTHON) $::flow_dir/free_beside.py $::work/guard.def $::work/guard_$label.txt \
    {*}[expr {[llength $names] ? [list --nets $::work/guarded_$label.txt] : ""}] {*}$args >@ stdout
  file delete $::work/guard.def
  set list [open $::work/guard_$label.txt]
  while {[gets $list line] >= 0} {
    lassign $line - layer x1 y1 x2 y2
    lappend ::guard_blocks [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
  }
  close $list
}

proc free_guards {route} {
  foreach obstruction $::guard_blocks {
    odb::dbObstruction_destroy $obstruction
  }
  set ::guard_blocks {}
  global_route -start_incremental
  {*}$route
}

# The latest sinks are held as in the ECO that adds cells (eco.tcl), after
# the patch's new wires beside nets that miss the slew limit are routed
# elsewhere.
# Where a net misses the limit by twice or more, the signal wires beside it
# are then routed elsewhere with their places blocked, but for those beside
# the earliest sinks' clock nets, which stay. Meanwhile the wires of every
# clock net and of the nets over 0.45 ns are held fixed, and the free places
# beside them are blocked (free_beside.py), so that no net that is routed
# again lands there; the sinks are held to their figures before this step,
# and the blocks go at the end.
if {$::env(ECO_LATEST_SINKS)} {
  set beside_round 0
  set near [slew_over 0.45]
  set victims [lsort [dict keys [dict filter $near script {name slew} {expr {$slew > 0.5}}]]]
  set worst [lsort [dict keys [dict filter $near script {name slew} {expr {$slew >= 1.0}}]]]
  set near [lsort [dict keys $near]]
  puts "slew: [llength $victims] nets miss the limit, [llength $worst] by twice it or more: $worst; [llength $near] over 0.45 ns"
  if {[llength $victims]} {
    route_off_nets $victims slew reroute_metal "[file rootname $::env(ECO_START_DB)].def"
    free_blocks reroute_metal
  }
  lower_latest_sinks reroute_metal
  if {[llength $worst]} {
    set fixed {}
    foreach net [$block getNets] {
      if {([$net getSigType] eq "CLOCK" || [$net getName] in $near) && [$net getWire] ne "NULL"} {
        lappend fixed [list $net [$net getWireType]]
        $net setWireType FIXED
      }
    }
    puts "held wires: [llength $fixed] nets"
    set held_nets $near
    guard_nets $near slew
    guard_nets {} clock --clock
    set start_arrivals [arrival_bounds $last_arrivals]
    route_off_nets $worst worst reroute_metal "" $earliest_nets
    free_blocks reroute_metal
    lower_latest_sinks reroute_metal
    set held_nets {}
    foreach item $fixed {
      [lindex $item 0] setWireType [lindex $item 1]
    }
    free_guards reroute_metal
  }
  mend_antennas
}

# Every cell of the start is still there, of the same master and in the
# same place, and there is no other.
set end_places [cell_places]
set differ 0
dict for {name place} $start_places {
  if {![dict exists $end_places $name] || [dict get $end_places $name] ne $place} {
    incr differ
  }
}
if {$differ > 0 || [dict size $end_places] != [dict size $start_places]} {
  utl::error FLW 967 "cells changed: $differ of the start's differ, [dict size $end_places] cells for [dict size $start_places]"
}

foreach object [lsort -unique $kept_untouched] {
  $object setDoNotTouch 1
}

# final views
file mkdir $final
write_db $final/$::env(ECO_TOP).odb
write_def $final/$::env(ECO_TOP).def
set physical_only {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final/$::env(ECO_TOP).v

# spares by cluster and kind
# Names run spare_CLUSTER_KIND_N, with KIND the master's name without its
# library and drive, and CLUSTER one or more words.
set end_free [free_spares]
set count {}
set used {}
set left {}
foreach inst [spare_cells] {
  set name [$inst getName]
  if {$name ni $start_free} {
    continue
  }
  set master [[$inst getMaster] getName]
  regsub {^sky130_fd_sc_hd__(.*)_[0-9]+$} $master {\1} kind
  if {![regexp "^spare_(.+)_${kind}_\[0-9\]+\$" $name - cluster]} {
    utl::error FLW 972 "spare $name has no cluster in its name"
  }
  set key [list $cluster $master]
  dict incr count $key
  if {$name in $end_free} {
    dict incr left $key
  }
  if {$name in $start_free && $name ni $end_free} {
    dict incr used $key
  }
}
set report [open $work/spares.rpt w]
puts $report [format "%-10s %-28s %6s %6s %6s" cluster cell spares used left]
foreach key [lsort [dict keys $count]] {
  puts $report [format "%-10s %-28s %6d %6d %6d" {*}$key [dict get $count $key] \
    [expr {[dict exists $used $key] ? [dict get $used $key] : 0}] \
    [expr {[dict exists $left $key] ? [dict get $left $key] : 0}]]
}
puts $report "total: [llength $start_free] spares, [expr {[llength $start_free] - [llength $end_free]}] used, [llength $end_free] left"
foreach diode $diodes {
  puts $report "antenna diode [lindex $diode 0] on [lindex $diode 1]"
}

# routed length of the nets that the patch made or extended
set lengths {}
foreach name [lsort -unique $eco_extended_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    lappend lengths [list [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}] $name]
  }
}
set lengths [lsort -real -decreasing -index 0 $lengths]
puts $report "new or extended nets: [llength $lengths]"
foreach item [lrange $lengths 0 9] {
  puts $report [format "wire %9.1f um %s" {*}$item]
}
close $report
set report [open $work/spares.rpt]
puts [read $report]
close $report

# timing on the extracted wires
extract_wires
set summary_file $work/timing_final.rpt
source $flow_dir/timing_summary.tcl
