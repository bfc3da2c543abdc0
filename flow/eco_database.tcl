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
