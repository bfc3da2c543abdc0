# connectivity for the patch
proc write_connectivity {path} {
  set dump [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set box [$inst getBBox]
    puts $dump [join [list I [$inst getName] [$master getName] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [$inst getPlacementStatus]] "\t"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
      puts $dump [join [list P [[$iterm getMTerm] getName] $direction [$net getName]] "\t"]
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $dump [join [list B [$bterm getName] [string tolower [$bterm getIoType]] [$net getName]] "\t"]
  }
  close $dump
}

# the patch's arguments from the environment
proc patch_arguments {work} {
  set arguments [list --old $::env(ECO_OLD_NETLIST) --new $::env(ECO_NEW_NETLIST) \
    --database $work/database.txt --chains $::env(ECO_CHAINS) --chains-out $work/scan_chains.txt \
    --prefix $::env(ECO_PREFIX) --patch $work/patch.tcl --report $work/patch.rpt]
  foreach library $::env(ECO_CELL_LIBS) {
    lappend arguments --lib $library
  }
  foreach library $::env(ECO_MACRO_LIBS) {
    lappend arguments --macro-lib $library
  }
  if {$::env(ECO_ORDERS) ne ""} {
    lappend arguments --orders $::env(ECO_ORDERS)
  }
  if {[info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES) ne ""} {
    lappend arguments --spares $::env(ECO_SPARES)
  }
  if {[info exists ::env(ECO_EDIT)] && $::env(ECO_EDIT) ne ""} {
    lappend arguments --edit $::env(ECO_EDIT)
  }
  if {[info exists ::env(ECO_MULTIPLEXER_REACH)] && $::env(ECO_MULTIPLEXER_REACH) ne ""} {
    lappend arguments --multiplexer-reach $::env(ECO_MULTIPLEXER_REACH)
  }
  if {[info exists ::env(ECO_PRIORITY_PORTS)]} {
    foreach port $::env(ECO_PRIORITY_PORTS) {
      lappend arguments --priority-port $port
    }
  }
  return $arguments
}

proc print_patch_report {work} {
  set report [open $work/patch.rpt]
  puts [join [lsearch -all -inline -regexp [split [read $report] "\n"] {^(registers|outputs|cells|nets|held|scan|spares) }] "\n"]
  close $report
}

# edits of the patch script
proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
}

proc eco_connect {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [$block findNet $net_name]
}

proc eco_remove {inst_name} {
  odb::dbInst_destroy [[ord::get_db_block] findInst $inst_name]
}

proc eco_remove_net {net_name} {
  odb::dbNet_destroy [[ord::get_db_block] findNet $net_name]
}

proc eco_port {port net_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  $bterm disconnect
  $bterm connect [$block findNet $net_name]
}

# wires of the touched nets
proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# The routed wires of the trunk and branches are held fixed while the patch
# is routed, so that the router moves the new wires and not the frozen
# tree's. The leaves reach the sinks among the cells and stay free.
proc fix_clock_wires {type} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && ![string match clknet_leaf_* [$net getName]]} {
      $net setWireType $type
      incr count
    }
  }
  puts "clock wires: $count nets $type"
  return $count
}

# clock nets that a route report names in its violations
proc clock_nets_in_violations {report_file} {
  set names {}
  if {[file exists $report_file]} {
    set report [open $report_file]
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $report]] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend names $name
      }
    }
    close $report
  }
  return [lsort -unique $names]
}

# insertion delays of the clocks' sinks in a DEF at both corners, by the
# clock report's measure (clock_arrivals.tcl): a dict of corner, clock and
# pin to the arrival and the clock nets on the way
proc clock_arrivals {def label} {
  set arrivals {}
  foreach corner {slow fast} {
    set table $::work/arrivals_${label}_$corner.tsv
    set ::env(ARRIVAL_DEF) $def
    set ::env(ARRIVAL_TABLE) $table
    set ::env(ARRIVAL_SPEF) [file rootname $table].spef
    set ::env(ARRIVAL_LIBS) $::env(ARRIVAL_LIBS_$corner)
    set ::env(ARRIVAL_RCX_RULES) $::env(ARRIVAL_RCX_RULES_$corner)
    set ::env(ARRIVAL_RC_CORNER) [dict get {slow max fast min} $corner]
    file delete $table
    if {[catch {exec $::env(ECO_PNR) -exit -no_init -threads $::env(ARRIVAL_THREADS) \
                  [file join $::flow_dir clock_arrivals.tcl] >& [file rootname $table].log}]} {
      error "clock arrivals: no measure of $def at the $corner corner, see [file rootname $table].log"
    }
    file delete $::env(ARRIVAL_SPEF)
    set file [open $table]
    while {[gets $file line] >= 0} {
      set fields [split $line "\t"]
      dict set arrivals $corner [lindex $fields 0] [lindex $fields 1] [list [lindex $fields 2] [lrange $fields 3 end]]
    }
    close $file
    if {![dict exists $arrivals $corner]} {
      error "clock arrivals: no sinks in $table"
    }
  }
  return $arrivals
}

# the same of the database as it stands
proc clock_arrivals_now {label} {
  write_def $::work/arrivals.def
  set arrivals [clock_arrivals $::work/arrivals.def $label]
  file delete $::work/arrivals.def
  return $arrivals
}

# earliest and latest arrival of each corner and clock
proc arrival_bounds {arrivals} {
  set bounds {}
  dict for {corner clocks} $arrivals {
    dict for {clock pins} $clocks {
      set values [lmap {pin item} $pins {lindex $item 0}]
      dict set bounds $corner $clock [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  return $bounds
}

# signal nets beside the given nets' wires, routed again with their places
# there blocked, four times at most; the blocks stay in ::beside_blocks.
# With the start's DEF, only wires that are not in the start count. Nets
# beside the kept nets stay, and so do the nets in ::held_nets.
set beside_blocks {}
set held_nets {}
proc route_off_nets {names label route {start_def ""} {kept {}}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set targets [open $::work/beside_$label.txt w]
  puts $targets [join $names "\n"]
  close $targets
  set keep [open $::work/kept_$label.txt w]
  puts $keep [join $kept "\n"]
  close $keep
  set held {}
  if {[llength $::held_nets]} {
    set list [open $::work/held_$label.txt w]
    puts $list [join $::held_nets "\n"]
    close $list
    set held [list --held $::work/held_$label.txt]
  }
  for {set round 1} {$round <= 4} {incr round} {
    write_def $::work/beside.def
    exec $::env(FLOW_PYTHON) $::flow_dir/clock_neighbours.py $::work/beside.def \
      $::work/beside_${label}_$round.txt --nets $::work/beside_$label.txt --keep $::work/kept_$label.txt \
      {*}[expr {$start_def eq "" ? "" : [list --start $start_def]}] {*}$held >@ stdout
    file delete $::work/beside.def
    set nets {}
    set list [open $::work/beside_${label}_$round.txt]
    while {[gets $list line] >= 0} {
      if {[lindex $line 0] eq "net"} {
        lappend nets [lindex $line 1]
      } else {
        lassign $line - layer x1 y1 x2 y2
        lappend ::beside_blocks [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
      }
    }
    close $list
    if {![llength $nets]} {
      break
    }
    global_route -start_incremental
    destroy_wires $nets
    {*}$route
  }
}

# latest sinks
# The patch's wires, and the nets that it routes again, change the coupling
# of the frozen tree's wires and with it the sinks' insertion delays. At
# each corner and for each clock, the sinks may not spread wider than the
# start's, and those of the clocks listed in ARRIVAL_LATEST_CLOCKS may not
# end later than the latest of the start, each with 0.5 ps in hand. While a
# sink is later, the signal wires beside the clock nets on its way from the
# port are routed elsewhere, on the nets that the earliest sinks do not
# share, three times at most; the wires beside the earliest sinks' nets stay,
# and the blocks go before the next measure. The figures are the clock report's, on the DEF of each state with
# its metal fill. The start is measured on its own DEF, or before the patch
# by a stage that takes the fill away.
proc lower_latest_sinks {route} {
  set margin 0.0005
  if {![info exists ::start_arrivals]} {
    set ::start_arrivals [arrival_bounds [clock_arrivals "[file rootname $::env(ECO_START_DB)].def" start]]
  }
  for {set round 1} {1} {incr round} {
    if {[catch {measure_arrivals $route} arrivals]} {
      utl::warn FLW 973 "latest sinks: $arrivals; the sinks are left as they are"
      break
    }
    set ::last_arrivals $arrivals
    set late {}
    set shared {}
    dict for {corner clocks} $arrivals {
      dict for {clock pins} $clocks {
        lassign [dict get $::start_arrivals $corner $clock] start_min start_max
        lassign [dict get [arrival_bounds [dict create $corner [dict create $clock $pins]]] $corner $clock] earliest latest
        set limit [expr {$earliest + $start_max - $start_min - $margin}]
        if {$clock in $::env(ARRIVAL_LATEST_CLOCKS)} {
          set limit [expr {min($limit, $start_max - $margin)}]
        }
        set count 0
        dict for {pin item} $pins {
          if {[lindex $item 0] > $limit} {
            dict set late $pin [lindex $item 1]
            incr count
          }
          if {[lindex $item 0] <= $earliest + $margin} {
            foreach net [lindex $item 1] {
              dict set shared $net 1
            }
          }
        }
        puts [format "latest sinks: round %d: %s %s: %.4f to %.4f ns (start %.4f to %.4f), %d sinks after %.4f ns" \
          $round $corner $clock $earliest $latest $start_min $start_max $count $limit]
      }
    }
    set ::earliest_nets [dict keys $shared]
    if {![dict size $late] || $round > 3} {
      break
    }
    set names {}
    dict for {pin nets} $late {
      foreach net $nets {
        if {![dict exists $shared $net]} {
          dict set names $net 1
        }
      }
    }
    if {![dict size $names]} {
      puts "latest sinks: the latest sinks share every clock net with the earliest"
      break
    }
    puts "latest sinks: neighbours of [dict size $names] clock nets routed elsewhere: [lrange [dict keys $names] 0 9]"
    route_off_nets [dict keys $names] latest_$round $route "" [dict keys $shared]
    free_blocks $route
  }
}

# A state that the detailed route left with a short cannot be extracted, so
# it is routed once more, twice at most.
proc measure_arrivals {route} {
  for {set try 1} {1} {incr try} {
    if {![catch {clock_arrivals_now [incr ::arrival_count]} arrivals]} {
      return $arrivals
    }
    if {$try > 2} {
      error $arrivals
    }
    puts "latest sinks: $arrivals; routed once more"
    global_route -start_incremental
    {*}$route
  }
}

# The blocks go, and the route runs once more, for the places where they
# left a net without a clean way.
proc free_blocks {route} {
  foreach obstruction $::beside_blocks {
    odb::dbObstruction_destroy $obstruction
  }
  set ::beside_blocks {}
  global_route -start_incremental
  {*}$route
}
