foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set failures 0
proc failure {message} {
  puts "timing views: $message"
  incr ::failures
}

set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}

# Liberty model
# It is read after linking, so that the netlist's top is not bound to it.
set library $::env(LIBRARY_NAME)
read_liberty $::env(LIBERTY_FILE)
set cell [get_lib_cells -quiet $library/$::env(TOP)]
if {$cell eq ""} {
  failure "no cell $::env(TOP) in library $library"
  exit 1
}
set pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {![$pin is_bus]} {
    dict set pins [get_name $pin] [get_property $pin direction]
  }
}
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    failure "port $name is missing from $library"
  } elseif {[dict get $pins $name] ne $direction} {
    failure "pin $name is [dict get $pins $name] in $library, $direction in the netlist"
  }
}
dict for {name direction} $pins {
  if {![dict exists $ports $name]} {
    failure "pin $name of $library is not a port of the netlist"
  }
}

# parasitics
# Drivers without wires stay unannotated: outputs that drive nothing and tie
# cells, whose constant output has no timing arc.
read_spef $::env(SPEF_FILE)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  failure "no annotation report for $::env(SPEF_FILE)"
  exit 1
}
if {$partial > 0} {
  failure "$partial drivers partially annotated by $::env(SPEF_FILE)"
}
set listed 0
set without_wires 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  incr listed
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -of_objects $pin]
    set timed [llength [get_timing_edges -to $pin]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    set timed 1
  } else {
    failure "unannotated driver $name is neither a pin nor a port"
    continue
  }
  if {$net ne "NULL" && $net ne ""} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net]]
    if {[llength $loads] && $timed} {
      failure "$name drives [llength $loads] loads without parasitics"
      continue
    }
  }
  incr without_wires
}
if {$listed != $unannotated} {
  failure "$unannotated unannotated drivers, $listed listed"
}

# port timing of the flat layout, for the model's check
# The constraints are read after the parasitics, in the order in which the
# model was written.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] views_port_timing.tcl]
write_port_timing $::env(PORT_TIMING)

puts "timing views: $library has [dict size $pins] pins for [dict size $ports] ports; $unannotated drivers without parasitics, $without_wires of them unloaded or constant; $failures failures"
exit [expr {$failures > 0}]
