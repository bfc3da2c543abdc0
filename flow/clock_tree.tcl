source [file join [file dirname [info script]] padding.tcl]

# The flow sources this file inside a procedure, so the procedures below
# share the block and the trunk cell by their global names.
set ::block [ord::get_db_block]
set ::trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set dbu [$::block getDefUnits]
set core [$::block getCoreArea]

# A trunk buffer takes over every load of the net it is put on, and its
# output net takes the name that it is given.
proc trunk_buffer {name x y net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set inst [odb::dbInst_create $::block $::trunk_master ${name}_buffer]
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

proc clock_net {clock} {
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  return [$::block findNet $port]
}

proc root_x {net} {
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# roots at the clock pins
# Both clock pins are on the south edge, 7 um apart. Each root stands in the
# second row above its pin, so that the pin wire is short and no repair
# buffers it.
set root_y [expr {[$core yMin] + 2 * 2720}]
set core_net [clock_net clk_core]
set link_net [clock_net clk_link]
set core_x [root_x $core_net]
set core_root [trunk_buffer clk_core_root $core_x $root_y $core_net]
set link_root [trunk_buffer clk_link_root [root_x $link_net] $root_y $link_net]

# core clock trunk
# It runs north from the root to the core's centre line, which lies in both
# cluster channels, where the SRAM clock pins and their pin registers stand.
# The tree builder spreads the branches east and west from there.
set axis_y [expr {([$core yMin] + [$core yMax]) / 2}]
set core_trunk [trunk_buffer clk_core_trunk $core_x $axis_y $core_root]

detailed_placement
set trunk_cells [get_cells {clk_core_root_buffer clk_core_trunk_buffer clk_link_root_buffer}]
set_dont_touch $trunk_cells
puts "clock trunk: [llength $trunk_cells] buffers, core trunk from ([expr {$core_x / $dbu}], [expr {$root_y / $dbu}]) to ([expr {$core_x / $dbu}], [expr {$axis_y / $dbu}]) um"

# tree builder settings
# The builder balances gated and free branches and may spend skew on paths.
# Built for balance alone, with its skew bound at 0.1 ns, the routed tree had
# more skew (0.297 against 0.264 ns) and 0.26 ns less setup slack. Clock gates
# stay beside their enable logic, at the root of their branches. The trunk
# rule is given after the tree is built, so the builder adds none of its own.
set cts_args [list -apply_ndr none]

# Left to itself the builder picks one cell family for each placement, and
# the family sets much of its balance (clkbuf cells estimated 220 ps of skew
# on the block where buf cells gave 80 ps). A layout may name the cells.
if {[info exists ::env(CLOCK_TREE_CELLS)] && $::env(CLOCK_TREE_CELLS) ne ""} {
  lappend cts_args -buf_list $::env(CLOCK_TREE_CELLS)
}
set ::env(CTS_ARGS) $cts_args
