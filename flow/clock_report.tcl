foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

# parasitics
define_process_corner -ext_model_index 0 $::env(RC_CORNER)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)

# constraints
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set rows {}
lappend rows [list corner $::env(CORNER) [file rootname [file tail [lindex $::env(LIB_FILES) 0]]] $::env(RC_CORNER)]
lappend rows [list design $::env(DEF_FILE)]

# clocks and their ports
set expected {}
foreach item $::env(CLOCK_GROUPS) {
  lassign [split $item :] name groups
  dict set expected $name [split $groups ,]
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    error "no clock $name in $::env(SDC_FILE)"
  }
  set sources [get_property $clock sources]
  if {[llength $sources] != 1 || ![get_property [lindex $sources 0] is_port]} {
    error "$name has no single source port"
  }
  set port_net [get_nets -quiet -of_objects [lindex $sources 0]]
  if {$port_net eq "" || $port_net eq "NULL"} {
    error "clock port $name has no net"
  }
  if {![llength [all_registers -clock $clock -clock_pins]]} {
    error "$name reaches no register clock pin"
  }
}

# skew between registers joined by a path
# This one is taken before the derates are removed, so that it is the skew
# that the timer checks, with derates, uncertainty and CRPR.
foreach check {setup hold} {
  with_output_to_variable text [list report_clock_skew -$check -digits 4]
  set name ""
  set source ""
  set target ""
  set found {}
  foreach line [split $text "\n"] {
    switch -regexp -matchvar match -- [string trim $line] {
      {^Clock (\S+)$} {
        set name [lindex $match 1]
        set source ""
        set target ""
      }
      {^\S+\s+source latency (\S+) [\^v]$} {
        set source [lindex $match 1]
      }
      {^\S+\s+target latency (\S+) [\^v]$} {
        set target [lindex $match 1]
      }
      {^(\S+)\s+(setup|hold) skew$} {
        if {$name eq "" || $source eq "" || $target eq ""} {
          error "report_clock_skew -$check: skew without its clock and pins: $line"
        }
        lappend rows [list pair_skew $name $check [lindex $match 1] $source $target]
        lappend found $name
      }
      {^$} - {^-+$} - {^\S+\s+clock uncertainty$} - {^\S+\s+CRPR$} {
      }
      default {
        error "report_clock_skew -$check: unexpected line: $line"
      }
    }
  }
  foreach name [dict keys $expected] {
    if {$name ni $found} {
      error "report_clock_skew -$check gives no skew for $name"
    }
  }
}

# insertion delay without derates
# Without the derates early and late arrivals agree, and the spread of the
# arrivals is that of the tree itself.
unset_timing_derate

proc rise_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  foreach line [split $text "\n"] {
    if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> name rise_early rise_late fall_early fall_late]
        || $name ne $clock} {
      continue
    }
    if {$rise_late ne "---" && $fall_late eq "---"} {
      set early $rise_early
      set late $rise_late
      set inverted 0
    } elseif {$rise_late eq "---" && $fall_late ne "---"} {
      set early $fall_early
      set late $fall_late
      set inverted 1
    } else {
      error "[get_full_name $pin]: no single arrival of the rising edge of $clock: $line"
    }
    if {abs($late - $early) > 0.0001} {
      error "[get_full_name $pin]: early and late arrivals differ without derates: $line"
    }
    return [list $late $inverted]
  }
  error "[get_full_name $pin]: no arrival of the rising edge of $clock"
}

proc summary {values} {
  if {![llength $values]} {
    return {0 - - - - }
  }
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] \
    [format %.4f $minimum] [format %.4f $mean] [format %.4f $maximum] [format %.4f [expr {$maximum - $minimum}]]]
}

# register clock pins
set register_pins {}
set register_cells {}
foreach pin [all_registers -clock_pins] {
  set pin_name [get_full_name $pin]
  set cell_name [get_full_name [get_cells -of_objects $pin]]
  dict set register_pins $pin_name $cell_name
  dict lappend register_cells $cell_name $pin_name
}

proc drives_loads {cell} {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] > 0} {
      return 1
    }
  }
  return 0
}

# interface ports
set excluded {}
foreach pattern $::env(OTHER_PORTS) {
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} {
    error "no port matches $pattern"
  }
  foreach port $ports {
    lappend excluded [get_full_name $port]
  }
}
set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $excluded} continue; set port }]
set outputs [lmap port [all_outputs] { if {[get_full_name $port] in $excluded} continue; set port }]
if {![llength $inputs] || ![llength $outputs]} {
  error "no interface inputs or outputs are left once $::env(OTHER_PORTS) are taken out"
}
lappend rows [list interface [llength $inputs] [llength $outputs] [join $::env(OTHER_PORTS) ,]]

# port registers
set port_pins {}
set port_gates {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
  if {[get_property $pin is_port]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set cell_name [get_full_name $cell]
  if {[dict exists $register_cells $cell_name]} {
    foreach clock_pin [dict get $register_cells $cell_name] {
      dict set port_pins $clock_pin 1
    }
  } elseif {[get_property $cell is_clock_gate]} {
    dict set port_gates $cell_name 1
  } elseif {[llength [get_pins -quiet -of_objects $cell -filter "direction == output"]] == 0} {
    # an antenna diode, which has no output
    continue
  } elseif {![drives_loads $cell]} {
    # a gate that a metal-only ECO left without loads
    continue
  } else {
    error "input ports reach [get_full_name $pin], which is neither a register nor a clock gate"
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only] {
  if {[get_property $pin is_port]} {
    continue
  }
  set pin_name [get_full_name $pin]
  if {![dict exists $register_pins $pin_name]} {
    error "output ports start at $pin_name, which is no register clock pin"
  }
  dict set port_pins $pin_name 1
}
lappend rows [list port_gates [dict size $port_gates]]

# drivers without parasitics
set unannotated {}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach line [split $text "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}

set members {}
dict for {clock_name groups} $expected {
  set clock [get_clocks $clock_name]
  set port_net [get_nets -of_objects [get_property $clock sources]]
  if {[dict exists $unannotated $clock_name]} {
    error "clock port $clock_name has no parasitics"
  }

  # tree walk from the port
  # Each pin keeps its count of tree cells from the port and the last clock
  # gate before it.
  set sinks {}
  set gates {}
  set buffers 0
  set inverters 0
  set dummy_loads 0
  set roots {}
  set visited {}
  set frontier [list [list $port_net 0 ""]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net levels gate
      set net_name [get_full_name $net]
      if {[dict exists $visited $net_name]} {
        error "$clock_name: net $net_name is reached twice"
      }
      dict set visited $net_name 1
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set pin_name [get_full_name $pin]
        set cell [get_cells -of_objects $pin]
        if {$levels == 0} {
          lappend roots $pin
        }
        if {[dict exists $register_pins $pin_name]} {
          dict set sinks $pin_name [list $pin $levels $gate]
          continue
        }
        set output_gate $gate
        if {[get_property $cell is_clock_gate] && [get_property $pin is_clock]} {
          set kind gate
          set output_gate [get_full_name $cell]
          dict set gates $output_gate [list $pin $levels]
        } elseif {[get_property $cell is_buffer]} {
          set kind buffer
        } elseif {[get_property $cell is_inverter]} {
          set kind inverter
        } elseif {[llength [get_pins -quiet -of_objects $cell -filter "direction == output"]] == 0} {
          # an antenna diode on a clock net, which has no output
          continue
        } else {
          error "$clock_name reaches $pin_name ([get_property $cell ref_name]), which is neither a tree cell nor a register clock pin"
        }
        set cell_outputs [get_pins -of_objects $cell -filter "direction == output"]
        set output_net [get_nets -quiet -of_objects $cell_outputs]
        if {$output_net eq "" || $output_net eq "NULL"} {
          incr dummy_loads
          continue
        }
        if {$kind eq "buffer"} {
          incr buffers
        } elseif {$kind eq "inverter"} {
          incr inverters
        }
        foreach output $cell_outputs {
          if {[dict exists $unannotated [get_full_name $output]]} {
            error "$clock_name: net of [get_full_name $output] has no parasitics"
          }
        }
        lappend next [list $output_net [expr {$levels + 1}] $output_gate]
      }
    }
    set frontier $next
  }
  set listed [lmap pin [all_registers -clock $clock -clock_pins] { get_full_name $pin }]
  if {[llength $listed] != [dict size $sinks]} {
    error "$clock_name: the tree walk finds [dict size $sinks] register clock pins, the timer [llength $listed]"
  }
  foreach pin_name $listed {
    if {![dict exists $sinks $pin_name]} {
      error "$clock_name: the timer's register clock pin $pin_name is not on the tree"
    }
  }

  # A macro clock pin belongs to an unused port when the same port's select
# (clk1 and csb1, say) is held by a tie cell.
proc unused_port {pin} {
  if {![regexp {^clk(\d+)$} [get_property $pin lib_pin_name] -> port]} {
    return 0
  }
  set select [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == csb$port"]
  if {$select eq ""} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $select] -filter "direction == output"] {
    if {[string match *conb* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

# groups
  set values {}
  set levels_of {}
  set upright {}
  set inverted_sinks 0
  set port_gated 0
  foreach group {sram unused port gated other all} {
    dict set values $group {}
    dict set levels_of $group {}
  }
  dict for {pin_name where} $sinks {
    lassign $where pin levels gate
    set cell [get_cells -of_objects $pin]
    lassign [rise_arrival $pin $clock_name] arrival inverted
    if {$inverted} {
      incr inverted_sinks
    } else {
      lappend upright $arrival
    }
    set in_groups {}
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      if {[unused_port $pin]} {
        lappend in_groups unused
      } else {
        lappend in_groups sram
      }
    } else {
      if {[dict exists $port_pins $pin_name]} {
        lappend in_groups port
      }
      if {$gate ne ""} {
        lappend in_groups gated
      }
      if {![llength $in_groups]} {
        lappend in_groups other
      }
      if {[llength $in_groups] == 2} {
        incr port_gated
      }
    }
    if {"unused" ni $in_groups} {
      lappend in_groups all
    }
    foreach group $in_groups {
      dict lappend values $group $arrival
      dict lappend levels_of $group $levels
      dict lappend members $clock_name,$group [list $pin $arrival]
    }
  }
  foreach group {sram unused port gated other} {
    set count [llength [dict get $values $group]]
    if {$group in $groups && $count == 0} {
      error "$clock_name: no sinks in group $group"
    }
    if {$group ni $groups && $count > 0} {
      error "$clock_name: $count sinks in group $group, which CLOCK_GROUPS does not list for it"
    }
  }
  foreach group [concat $groups all] {
    set group_levels [dict get $levels_of $group]
    lappend rows [list group $clock_name $group {*}[summary [dict get $values $group]] \
      [tcl::mathfunc::min {*}$group_levels] [tcl::mathfunc::max {*}$group_levels]]
  }

  # clock gates
  set leaves {}
  dict for {pin_name where} $sinks {
    dict incr leaves [lindex $where 2]
  }
  set gate_values {}
  set gate_levels {}
  set gate_rows {}
  dict for {gate where} $gates {
    lassign $where pin levels
    set arrival [lindex [rise_arrival $pin $clock_name] 0]
    lappend gate_values $arrival
    lappend gate_levels $levels
    set count [expr {[dict exists $leaves $gate] ? [dict get $leaves $gate] : 0}]
    lappend gate_rows [list gate $clock_name $gate $count [format %.4f $arrival] $levels]
  }
  if {[llength $gate_values]} {
    lappend rows [list gates $clock_name {*}[summary $gate_values] \
      [tcl::mathfunc::min {*}$gate_levels] [tcl::mathfunc::max {*}$gate_levels]]
  } else {
    lappend rows [list gates $clock_name {*}[summary {}] - -]
  }
  lappend rows {*}[lsort -index 2 $gate_rows]

  # tree
  set root_arrival [tcl::mathfunc::min {*}[lmap pin $roots { lindex [rise_arrival $pin $clock_name] 0 }]]
  lappend rows [list tree $clock_name $buffers $inverters [dict size $gates] $dummy_loads \
    [format %.4f $root_arrival] $inverted_sinks $port_gated]

  # the timer's own latency report
  with_output_to_variable text [list report_clock_latency -clock $clock_name -digits 4]
  set edge ""
  set timer ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line edge]} {
      continue
    }
    if {$edge eq "rise -> rise" && [regexp {^(\S+)\s+(\S+) latency$} $line -> early late]} {
      set timer [list $early $late]
    }
  }
  if {$timer eq ""} {
    error "report_clock_latency gives no rising-edge latency for $clock_name"
  }
  set spread [list [tcl::mathfunc::min {*}$upright] [tcl::mathfunc::max {*}$upright]]
  foreach ours $spread theirs $timer {
    if {abs($ours - $theirs) > 0.00015} {
      error "$clock_name: sink arrivals span $spread, report_clock_latency $timer"
    }
  }
  lappend rows [list latency_check $clock_name {*}[lmap value $spread { format %.4f $value }] {*}$timer]
}

# sample arrivals in timing paths
# The earliest and latest sink of every group are looked up in a path from
# its register, or else in paths into it. Sinks without a timed path, such as
# the clock pins of unused SRAM ports, give way to the next one in order.
proc path_arrival {pin} {
  set pin_name [get_full_name $pin]
  set into [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
  foreach query [list \
      [list report_checks -from $pin -path_delay max -format full_clock -digits 4] \
      [list report_checks -to $into -group_path_count 100 -path_delay max -format full_clock -digits 4]] {
    with_output_to_variable text $query
    set edge ""
    foreach line [split $text "\n"] {
      if {[regexp {^\s*\S+\s+(\S+)\s+clock \S+ \((rise|fall) edge\)$} $line -> edge_time edge]} {
        continue
      }
      set words [regexp -inline -all {\S+} $line]
      if {$edge eq "rise" && [llength $words] >= 4 && [lindex $words 3] eq $pin_name && [lindex $words 2] in {^ v}} {
        return [expr {[lindex $words 1] - $edge_time}]
      }
    }
  }
  return ""
}

dict for {key sinks} $members {
  lassign [split $key ,] clock_name group
  if {$group eq "unused"} {
    continue
  }
  set ordered [lsort -real -index 1 $sinks]
  foreach candidates [list $ordered [lreverse $ordered]] {
    set path ""
    foreach sample [lrange $candidates 0 19] {
      lassign $sample pin arrival
      set path [path_arrival $pin]
      if {$path ne ""} {
        break
      }
    }
    if {$path eq ""} {
      error "$clock_name $group: no timing path shows the arrival at any of the 20 sinks nearest its end"
    }
    if {abs($path - $arrival) > 0.00015} {
      error "[get_full_name $pin]: arrival [format %.4f $arrival] in the table, [format %.4f $path] in its timing path"
    }
    lappend rows [list path_check $clock_name $group [get_full_name $pin] [format %.4f $arrival] [format %.4f $path]]
  }
}

lappend rows [list end]
set table [open $::env(TABLE_FILE).new w]
foreach row $rows {
  puts $table [join $row "\t"]
}
close $table
file rename -force $::env(TABLE_FILE).new $::env(TABLE_FILE)
puts "clock report: $::env(TABLE_FILE)"
