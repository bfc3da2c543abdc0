proc fail {text} {
  puts "reset order: FAIL $text"
  exit 1
}

# rising clk_core arrival at a clock pin, early or late
proc clock_arrival {pin which} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no clk_core arrival at [get_full_name $pin]"
  }
  return [expr {$which eq "early" ? $early : $late}]
}

if {[catch {
  foreach library $::env(ORDER_LIBERTY) { read_liberty $library }
  if {[info exists ::env(ORDER_ODB)]} {
    read_db $::env(ORDER_ODB)
  } else {
    foreach lef $::env(ORDER_LEF) { read_lef $lef }
    if {[info exists ::env(ORDER_DEF)]} {
      read_def $::env(ORDER_DEF)
    } else {
      read_verilog $::env(ORDER_NETLIST)
      link_design pdaf_top
    }
  }
  set ::clock_tree_built 1
  source $::env(ORDER_SDC)
  foreach clock [all_clocks] { set_propagated_clock $clock }
  if {[info exists ::env(ORDER_SPEF)]} {
    read_spef $::env(ORDER_SPEF)
  } elseif {![info exists ::env(ORDER_NETLIST)]} {
    error "a layout needs its parasitics (ORDER_SPEF)"
  }
  set_operating_conditions -analysis_type on_chip_variation
} message]} {
  fail $message
}

# A link reset reaches both synchronizers through the clear arcs of
# write_gray and link_side_up. Sign-off's timer leaves these arcs off, so this
# run turns them on.
sta::set_preset_clr_arcs_enabled 1

# objects
set resets [get_ports -quiet {rst_core_n rst_link_n}]
set clears [get_pins -quiet -of_objects [get_cells -quiet *u_link_rx*link_side_up*] -filter "name == RESET_B"]
set link_up_first [get_cells -quiet *u_link_up_sync*stage?0?*]
set pointer_first [get_cells -quiet *u_write_gray_sync*stage?0?*]
if {[llength $resets] != 2} { fail "reset pins not found" }
if {![llength $clears]} { fail "no clear pin on link_side_up" }
if {![llength $link_up_first] || ![llength $pointer_first]} { fail "synchronizer first stages not found" }

# budget
# A pointer bit taken at one core edge shows two edges later, and link_up one
# edge after its own first stage, so link_up may be taken one edge after the
# earliest pointer bit. No bit clears before the pins fall, so the clear may
# reach link_up's first stage up to one core period after the pins, less the
# clock uncertainty, the hold time of the pointer's first stage (every entry of
# the kit's tables for these flops is below 0.4 ns) and the skew between the two
# first stages. The timer takes off link_up's own setup time.
set uncertainty 0.3
set hold 0.4
set period [get_property [get_clocks clk_core] period]
set link_up_early [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $link_up_first -filter "name == CLK"] { clock_arrival $pin early }]]
set pointer_late [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects $pointer_first -filter "name == CLK"] { clock_arrival $pin late }]]
set skew [expr {$pointer_late - $link_up_early}]
set budget [expr {$period - $uncertainty - $hold - $skew}]

set_max_delay $budget -ignore_clock_latency -from $resets -through $clears -to $link_up_first
set ends [find_timing_paths -path_delay max -from $resets -through $clears -to $link_up_first -group_path_count 10 -endpoint_path_count 10]
if {![llength $ends]} { fail "no path from the reset pins through link_side_up's clear to link_up's first stage" }
set worst ""
foreach end $ends {
  if {![$end is_path_delay]} { fail "a path to link_up's first stage is not held to the budget" }
  set slack [get_property $end slack]
  if {$worst eq "" || $slack < $worst} { set worst $slack }
}
set figures [format "budget %.3f ns (period %.3f, uncertainty %.3f, hold %.3f, skew %.3f), slack %.3f ns" \
  $budget $period $uncertainty $hold $skew $worst]
report_checks -path_delay max -from $resets -through $clears -to $link_up_first -fields {slew cap} -digits 3
if {$worst < 0} { fail $figures }
puts "reset order: PASS $figures"
exit 0
