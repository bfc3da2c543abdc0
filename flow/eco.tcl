set flow_dir [file dirname [info script]]
set work $::env(ECO_WORK)
set final $::env(ECO_FINAL)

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

# filler cells and metal fill come back at the end
remove_fillers
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

source $flow_dir/routing_layers.tcl
source $flow_dir/global_route.tcl

# On the routed database every wire already stands where it is, and the
# routes read back from it already exceed the reserved capacity in places.
# The patch is routed against the whole track supply, since the reserves of
# the full route keep room for detours around wires not yet drawn. The
# detailed route and the sign-off routing check judge the result.
foreach layer {met1 met2 met3 met4 met5} {
  set_global_routing_layer_adjustment $layer 0
}
global_route -start_incremental

source $flow_dir/eco_database.tcl

# The sinks' arrivals of the start are measured here, before the patch, with
# the metal fill taken away above and put back as the end puts it, as the
# patch's are.
if {$::env(ECO_LATEST_SINKS)} {
  set start_arrivals [arrival_bounds [clock_arrivals_now start]]
}
write_connectivity $work/database.txt
exec $::env(FLOW_PYTHON) $flow_dir/eco_patch.py {*}[patch_arguments $work]
print_patch_report $work

source $work/patch.tcl
global_connect

# legal places for new cells
# Every other cell is locked while the given ones are legalized, and set
# free again after, so that the layout around them stays where it was. The
# patch's cells are padded, because the patch lies in crowded channels and
# its cells would otherwise pack into the few free sites at one spot.
proc legalize {cells padding} {
  foreach inst $cells {
    set free($inst) 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![info exists free($inst)] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source $::flow_dir/padding.tcl

  # Tie cells keep the padding that padding.tcl gives their master, which
  # a padding of the instance would replace for later rounds.
  set padded {}
  foreach inst $cells {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
      lappend padded $inst
    }
  }
  if {$padded ne ""} {
    set_placement_padding -instances $padded -left $padding -right $padding
  }
  detailed_placement
  if {$padded ne ""} {
    set_placement_padding -instances $padded -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

set patch_cells {}
foreach name $eco_new_cells {
  set eco_new($name) 1
  lappend patch_cells [$block findInst $name]
}
legalize $patch_cells $::env(ECO_PADDING)

puts "patch: wires of [destroy_wires $eco_touched_nets] nets removed"

# names, masters and places of all cells
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
  }
  return $states
}

# global route of the patch
# Detailed routing starts only from a global route that fits. Where the
# route of the changed nets leaves overflow, the new cells are spread
# further, two sites more each time, and their nets routed again.
proc overflow_of {report_file} {
  set overflow 0
  set edges 0
  if {[file exists $report_file]} {
    set report [open $report_file]
    foreach {- tracks} [regexp -all -inline {usage:\d+ congestion:(\d+)} [read $report]] {
      if {$tracks > 0} {
        incr overflow $tracks
        incr edges
      }
    }
    close $report
  }
  return [list $overflow $edges]
}

# signal nets of the cells that were added, sized or moved since a state
proc changed_nets {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getOrigin]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend nets [$net getName]
        }
      }
    }
  }
  return [lsort -unique $nets]
}

proc route_changes {report_file cells padding} {
  for {set attempt 1} {1} {incr attempt} {
    file delete $report_file
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
      odb::dbMarkerCategory_destroy $markers
    }
    global_route -end_incremental -congestion_report_file $report_file
    lassign [overflow_of $report_file] overflow edges
    if {$overflow == 0} {
      break
    }
    if {$attempt == 4} {
      utl::error FLW 951 "global route overflows by $overflow tracks on $edges gcell edges, listed in [file tail $report_file]"
    }
    file rename -force $report_file [file rootname $report_file]_$attempt.rpt
    incr padding 2
    puts "global route: $overflow tracks of overflow on $edges gcell edges, new cells spread by $padding sites"
    global_route -start_incremental
    set before [cell_states]
    legalize $cells $padding
    destroy_wires [changed_nets $before]
  }
  puts "global route: no overflow"
}

route_changes $work/congestion_patch.rpt $patch_cells $::env(ECO_PADDING)

estimate_parasitics -global_routing
set summary_file $work/timing_patch.rpt
source $flow_dir/timing_summary.tcl

# repair rounds
# A repair may size cells and add buffers. Only the cells that it added or
# sized are legalized, without padding so that they stay near where the
# repair put them, and the nets of every cell that changed are routed again.
proc place_and_route_repair {before name} {
  set repaired {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $before $inst_name] || [lindex [dict get $before $inst_name] 0] ne [[$inst getMaster] getName]} {
      set ::eco_new($inst_name) 1
      lappend repaired $inst
    }
  }
  legalize $repaired 0
  puts "$name: [llength $repaired] cells sized or added, wires of [destroy_wires [changed_nets $before]] nets removed"
  route_changes $::work/congestion_$name.rpt $repaired 0
  estimate_parasitics -global_routing
  set summary_file $::work/timing_$name.rpt
  source $::flow_dir/timing_summary.tcl
}

# slew and load
# Only the nets of the patch and of cells that a repair changed are repaired:
# on the estimates many routed nets of the start read as too slow, and a
# repair of them all would change far more cells than the patch. The patch's
# cells come at the sizes of synthesis, and its long nets get buffers here.
foreach name $eco_touched_nets {
  set eco_net($name) 1
}

proc extract_wires {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::work/$::env(ECO_TOP).spef
  read_spef $::work/$::env(ECO_TOP).spef
}

# Runs a repair with every cell that the patch did not add, and every net
# outside the array scope, held as it is.
proc repair_within {scope_name script} {
  upvar $scope_name scope
  set block [ord::get_db_block]
  set kept {}
  foreach inst [$block getInsts] {
    if {![info exists ::eco_new([$inst getName])] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  foreach net [$block getNets] {
    if {![info exists scope([$net getName])] && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
      lappend kept $net
    }
  }
  uplevel 1 $script
  foreach object $kept {
    $object setDoNotTouch 0
  }
}

proc repair_nets {scope_name margin} {
  upvar $scope_name scope
  repair_within scope [list repair_design -slew_margin $margin -cap_margin $margin]
}

proc patch_nets {} {
  set block [ord::get_db_block]
  foreach name [array names ::eco_new] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        set ::eco_net([$net getName]) 1
      }
    }
  }
}

proc repair_patch_nets {} {
  patch_nets
  repair_nets ::eco_net 0
}

set before_repair [cell_states]
global_route -start_incremental
repair_patch_nets
place_and_route_repair $before_repair repair_design

# setup and hold
# Timing is repaired only where the patch left a miss. Setup repair works on
# the patch's own cells and nets, because a repair of the whole design also
# sizes cells on paths that meet, hundreds of them.
set setup_miss [expr {[sta::worst_slack -max] < 0}]
set hold_miss [expr {[sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN)}]
if {$setup_miss || $hold_miss} {
  set before_repair [cell_states]
  global_route -start_incremental
  if {$setup_miss} {
    patch_nets
    repair_within ::eco_net {repair_timing -setup -skip_cell_moves -skip_pin_swap}
  }
  if {$hold_miss} {
    repair_timing -hold -skip_cell_moves -hold_margin $::env(HOLD_SLACK_MARGIN)
  }
  place_and_route_repair $before_repair repair_timing
}

# detailed route
# A pin that the fixed clock wires leave without access is reached with them
# free.
proc detailed_route_held {} {
  if {[catch {detailed_route -output_drc $::work/route_drc.rpt -verbose 1} message]} {
    if {!$::env(ECO_CLOCK_KEEPOUT) || ![string match *DRT-0073* $message]} {
      error $message
    }
    puts "detailed route: $message"
    fix_clock_wires ROUTED
    detailed_route -output_drc $::work/route_drc.rpt -verbose 1
  }
}

proc reroute_held {} {
  global_route -end_incremental
  detailed_route_held
}

# antennas and detailed route
# Rerouted long nets can break the antenna rules again, so the check and
# repair run until the route is clean, three times at most, after the nets
# beside the clock wires are routed again.
proc route_in_detail {} {
  if {$::env(ECO_CLOCK_KEEPOUT)} {
    fix_clock_wires FIXED
  }
  repair_antennas -ratio_margin 30
  detailed_route_held
  if {$::env(ECO_CLOCK_KEEPOUT)} {
    route_off_clock
  }
  if {$::env(ECO_LATEST_SINKS)} {
    lower_latest_sinks reroute_held
  }
  for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $::work/antennas.rpt]
    if {$violations == 0} {
      break
    }
    repair_antennas
    detailed_route_held
  }
  if {$::env(ECO_CLOCK_KEEPOUT)} {

    # A pin that a fixed clock wire walls in is reached with that clock net
    # alone set free.
    set walls [clock_nets_in_violations $::work/route_drc.rpt]
    if {[llength $walls]} {
      foreach name $walls {
        [[ord::get_db_block] findNet $name] setWireType ROUTED
      }
      puts "clock wires: [llength $walls] nets set free: [join $walls]"
      detailed_route_held
    }
    fix_clock_wires ROUTED
  }
}

# signal wires off the clock tree
# A new wire beside the trunk or a branch of the frozen tree loads it, and
# every sink behind it arrives later. Nets with new wires beside a clock wire
# above the leaves are routed again with those wires' places blocked, three
# times at most. The leaves reach the sinks among the cells and are left out.
proc route_off_clock {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set start_def "[file rootname $::env(ECO_START_DB)].def"
  set obstructions {}
  for {set round 1} {$round <= 3} {incr round} {
    write_def $::work/neighbours.def
    exec $::env(FLOW_PYTHON) $::flow_dir/clock_neighbours.py $::work/neighbours.def \
      $::work/neighbours_$round.txt --start $start_def --leaves clknet_leaf_* >@ stdout
    file delete $::work/neighbours.def
    set nets {}
    set list [open $::work/neighbours_$round.txt]
    while {[gets $list line] >= 0} {
      if {[lindex $line 0] eq "net"} {
        lappend nets [lindex $line 1]
      } else {
        lassign $line - layer x1 y1 x2 y2
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
      }
    }
    close $list
    if {![llength $nets]} {
      break
    }
    global_route -start_incremental
    destroy_wires $nets
    global_route -end_incremental
    detailed_route_held
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

route_in_detail

# Timing repair sizes cells up, which loads their nets more, and estimated
# wires differ from extracted ones, so the nets that miss slew or load on
# the extracted wires are repaired again, with a fifth of the limit in hand.
# Each round costs another detailed route, so it runs only on a miss.
proc missing_nets {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators -digits 3
  }
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line - pin_name]} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
      if {$net ne ""} {
        lappend nets [get_full_name $net]
      }
    }
  }
  return [lsort -unique $nets]
}

# Sign-off's extraction reads a few ps more slew than this one, so the
# rounds hold the nets to 2% under the constraints' limit.
set_max_transition 0.49 [current_design]

for {set round 1} {$round <= 3} {incr round} {
  extract_wires
  set misses [missing_nets]
  puts "slew and load: [llength $misses] nets miss"
  if {[llength $misses] == 0} {
    break
  }
  array unset missing
  foreach name $misses {
    set missing($name) 1
  }
  set before_repair [cell_states]
  global_route -start_incremental
  repair_nets missing 20
  place_and_route_repair $before_repair repair_design_$round
  route_in_detail
}

set_max_transition 0.5 [current_design]

# fill
filler_placement $::env(FILL_CELLS)
density_fill -rules $::env(FILL_CONFIG)
global_connect
check_placement -verbose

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

# timing on the extracted wires
extract_wires
set summary_file $work/timing_final.rpt
source $flow_dir/timing_summary.tcl
