# The flops are swapped in the database before any constraints are read:
# deleting a cell that an exception names would widen the exception to a
# whole clock.
read_db $::env(RESULTS_DIR)/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable == "NULL"} {
  utl::error FLW 911 "scan_en drives nothing"
}

# scan twins
# The masters differ in their pins, so each flop is rebuilt under its own name
# on the twin master with the same connections. SCD is held on the flop's own
# output until the chains are stitched after global placement, so the placer
# sees no extra net.
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regsub {^sky130_fd_sc_hd__(e?df)} $master_name {sky130_fd_sc_hd__s\1} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin == "NULL"} {
    utl::error FLW 912 "$name: no scan twin $twin_name"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  if {[dict exists $connections Q]} {
    set output [dict get $connections Q]
  } elseif {[dict exists $connections Q_N]} {
    set output [dict get $connections Q_N]
  } else {
    utl::error FLW 913 "$name: no output to hold SCD on"
  }
  [$flop findITerm SCD] connect $output
  [$flop findITerm SCE] connect $scan_enable
  dict incr swapped $twin_name
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  utl::error FLW 914 "$plain flops left without scan"
}
foreach {twin_name count} $swapped {
  puts "scan: $count $twin_name"
}

write_db $::env(RESULTS_DIR)/1_synth.odb
