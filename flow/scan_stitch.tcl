set block [ord::get_db_block]

# clock root of a net, through clock gates, buffers and inverters
# Returns the port name and whether the clock arrives inverted.
proc clock_root {net} {
  set inverted 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      utl::error FLW 921 "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)_} $master_name - - kind]} {
      set net [[$inst findITerm A] getNet]
      if {$kind == "inv"} {
        set inverted [expr {!$inverted}]
      }
    } else {
      utl::error FLW 922 "clock of [$net getName] passes through [$inst getName] ($master_name)"
    }
  }
}

# scan flops by clock
set core_flops {}
set link_flops {}
set roots {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set falling 0
  if {$clock_pin == "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set falling 1
  }
  set clock_net [$clock_pin getNet]
  if {![dict exists $roots $clock_net]} {
    dict set roots $clock_net [clock_root $clock_net]
  }
  lassign [dict get $roots $clock_net] root inverted
  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [expr {$falling ^ $inverted}]]
  switch $root {
    clk_core {lappend core_flops $flop}
    clk_link {lappend link_flops $flop}
    default {utl::error FLW 923 "[$inst getName] is clocked from $root"}
  }
}

# order within a chain
# The chain's flops are cut into horizontal strips about two flop spacings
# tall, walked bottom to top in alternate directions, each strip by nearest
# neighbour. Falling-edge flops go first, so that no bit passes two flops in
# one shift cycle.
proc serpentine {flops} {
  set x0 [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop 1}]]
  set y0 [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop 2}]]
  set strip [expr {max(1.0, 2 * sqrt(max(1.0, ($x1 - $x0 + 1.0) * ($y1 - $y0 + 1.0)) / [llength $flops]))}]
  set strips {}
  foreach flop $flops {
    dict lappend strips [expr {int(([lindex $flop 2] - $y0) / $strip)}] $flop
  }
  set order {}
  set eastward 1
  foreach index [lsort -integer [dict keys $strips]] {
    set left [lsort -real -index 1 [dict get $strips $index]]
    if {!$eastward} {
      set left [lreverse $left]
    }
    set current [lindex $left 0]
    set left [lrange $left 1 end]
    lappend order $current
    while {[llength $left] > 0} {
      set best 0
      set best_distance Inf
      set position 0
      foreach flop $left {
        set distance [expr {abs([lindex $flop 1] - [lindex $current 1]) + abs([lindex $flop 2] - [lindex $current 2])}]
        if {$distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      set current [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $current
    }
    set eastward [expr {!$eastward}]
  }
  return [concat [lsearch -all -inline -index 3 $order 1] [lsearch -all -inline -index 3 $order 0]]
}

# chains
# Core flops are cut into vertical bands of equal count, one chain each; the
# link flops form the last chain.
set chains {}
set core_flops [lsort -integer -index 1 $core_flops]
set core_chains $::env(CORE_SCAN_CHAINS)
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains [serpentine [lrange $core_flops $first $last]]
}
lappend chains [serpentine $link_flops]

# A chain never ends on a synchronizer stage, whose output may be metastable.
proc synchronizer_stage {inst} {
  return [regexp {_sync[./\\].*stage} [$inst getName]]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 924 "no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# scan inputs
# The scan inputs drove nothing when the flow buffered the ports, so each
# chain gets its input buffer here, at the port, like every other input.
# Without it a chain began at the port itself wherever hold repair put no
# delay cell on the first shift path.
proc input_buffer {block name chain} {
  set port [port_net $block $name]
  set master [[ord::get_db] findMaster $::env(SCAN_INPUT_BUFFER)]
  if {$master == "NULL"} {
    utl::error FLW 928 "no cell $::env(SCAN_INPUT_BUFFER) for the scan inputs"
  }
  set inst [odb::dbInst_create $block $master scan_input_buffer_$chain]
  set buffered [odb::dbNet_create $block scan_input_$chain]
  [$inst findITerm A] connect $port
  [$inst findITerm X] connect $buffered
  lassign [[$block findBTerm $name] getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $buffered
}

proc output_net {block inst name} {
  set q [$inst findITerm Q]
  if {[$q getNet] == "NULL"} {
    $q connect [odb::dbNet_create $block $name]
  }
  return [$q getNet]
}

# scan outputs
# Synthesis ties the scan outputs low, and the flow may have buffered the ties.
# Once a port is taken off such a net, the cells that drove only it are removed.
proc remove_if_unread {block net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] == "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set inputs NULL
        break
      }
      lappend inputs [$iterm getNet]
    }
    if {$inputs == "NULL"} {
      continue
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_if_unread $block $input
    }
  }
}

proc free_port {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net != "NULL"} {
    $bterm disconnect
    remove_if_unread $block $net
  }
}

# Spare registers come without a scan enable.
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net == "NULL"} {
  utl::error FLW 927 "scan_en drives nothing"
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "chain order flop"
set chain 0
foreach flops $chains {
  if {[llength $flops] == 0} {
    utl::error FLW 925 "scan chain $chain has no flops"
  }
  set insts [lmap flop $flops {lindex $flop 0}]
  for {set last [expr {[llength $insts] - 1}]} {$last >= 0} {incr last -1} {
    if {![synchronizer_stage [lindex $insts $last]]} {
      break
    }
  }
  if {$last < 0} {
    utl::error FLW 926 "scan chain $chain holds only synchronizer stages"
  }
  set insts [concat [lreplace $insts $last $last] [list [lindex $insts $last]]]

  set previous [input_buffer $block "scan_in\[$chain\]" $chain]
  set order 0
  foreach inst $insts {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set scan_enable [$inst findITerm SCE]
    if {[$scan_enable getNet] == "NULL"} {
      $scan_enable connect $scan_enable_net
    }
    set previous [output_net $block $inst "scan_chain${chain}_q${order}"]
    puts $report "$chain $order [string map {\\ {}} [$inst getName]]"
    incr order
  }
  free_port $block "scan_out\[$chain\]"
  [$block findBTerm "scan_out\[$chain\]"] connect $previous
  puts "scan: chain $chain, [llength $insts] flops"
  incr chain
}
close $report
global_connect
