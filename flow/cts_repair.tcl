# port budgets from the built tree
# The constraints count the port delays from the mean clock arrival at the
# registers once the tree stands, so they are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# trunk routing rule
# Clock nets that drive only other tree cells get double width and spacing on
# met3 to met5, where global routing puts them. Nets at the registers keep the
# default rule, because their pins are reached on met1 and met2. The clock
# network is walked from the clock pins through buffers, inverters and gates.
create_ndr -name clock_trunk -width {met3:met5 *2} -spacing {met3:met5 *2}
set block [ord::get_db_block]
set pending {}
foreach clock [all_clocks] {
  lappend pending [$block findNet [get_full_name [lindex [get_property $clock sources] 0]]]
}
set trunk_nets 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  set tree_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {__(clkbuf|clkinv|clkinvlp|sdlclkp)_} [[$inst getMaster] getName]]} {
      incr tree_loads
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {$loads > 0 && $tree_loads == $loads} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "clock trunk rule on $trunk_nets nets"

# setup and hold at both corners
repair_timing_helper

# legalization
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set summary_file $::env(REPORTS_DIR)/4_cts_repair.rpt
source [file join [file dirname [info script]] timing_summary.tcl]
