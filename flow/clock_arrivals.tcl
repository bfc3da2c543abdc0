# Insertion delay of every sink of the given clocks, with the clock nets on
# its way from the port, on a routed layout at one corner: the ECO's measure
# of the latest and earliest sinks. The layout is read from its DEF, metal
# fill is added as the ECO's end adds it where the DEF has none, its wires
# are extracted with the kit's rules of the corner and the derates are
# removed, as in the clock report, so that the figures are those that the
# clock report gives for the finished layout. A macro's clock pin of an
# unused port (its select held by a tie cell) is left out, as there.
#
# Each line of the table: clock, pin, arrival in ns, clock nets from the port.
foreach lef $::env(ARRIVAL_LEFS) {
  read_lef $lef
}
foreach library $::env(ARRIVAL_LIBS) {
  read_liberty $library
}
read_def $::env(ARRIVAL_DEF)
if {$::env(ARRIVAL_FILL_CONFIG) ne ""} {
  if {[llength [[ord::get_db_block] getFills]]} {
    error "$::env(ARRIVAL_DEF) has metal fill already"
  }
  filler_placement $::env(ARRIVAL_FILL_CELLS)
  density_fill -rules $::env(ARRIVAL_FILL_CONFIG)
}
define_process_corner -ext_model_index 0 $::env(ARRIVAL_RC_CORNER)
extract_parasitics -ext_model_file $::env(ARRIVAL_RCX_RULES)
write_spef $::env(ARRIVAL_SPEF)
read_spef $::env(ARRIVAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

proc rise_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 5 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> name - rise_late - fall_late]
        && $name eq $clock} {
      if {$rise_late ne "---" && $fall_late eq "---"} {
        return $rise_late
      } elseif {$rise_late eq "---" && $fall_late ne "---"} {
        return $fall_late
      }
      error "[get_full_name $pin]: no single arrival of the rising edge of $clock: $line"
    }
  }
  error "[get_full_name $pin]: no arrival of the rising edge of $clock"
}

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

# clock nets from the port to a pin, through buffers, inverters and gates
proc path_nets {pin} {
  set nets {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      error "[get_full_name $pin]: no net on the clock's way"
    }
    set nets [linsert $nets 0 [get_full_name $net]]
    if {[llength [get_ports -quiet -of_objects $net]]} {
      return $nets
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      error "[get_full_name $net]: [llength $drivers] drivers on the clock's way"
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    if {[get_property $cell is_clock_gate]} {
      set pin [get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"]
    } else {
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    if {[llength $pin] != 1} {
      error "[get_full_name $cell]: no single clock input on the clock's way"
    }
    if {[llength $nets] > 64} {
      error "[get_full_name $pin]: the clock's way does not reach a port"
    }
  }
}

set table [open $::env(ARRIVAL_TABLE) w]
foreach clock_name $::env(ARRIVAL_CLOCKS) {
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    if {[unused_port $pin]} {
      continue
    }
    puts $table [join [list $clock_name [get_full_name $pin] [rise_arrival $pin $clock_name] {*}[path_nets $pin]] "\t"]
    incr count
  }
  if {$count == 0} {
    error "$clock_name reaches no sink"
  }
  puts "clock arrivals: $count sinks of $clock_name"
}
close $table
