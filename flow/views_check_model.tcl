foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(LIBERTY_FILE)

# context: the model with each port on a top port of the same name
set netlist [open $::env(NETLIST)]
set text [read $netlist]
close $netlist
set declarations {}
set names {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $text] {
  lappend declarations "  $direction $range$name;"
  lappend names $name
}
if {![llength $names]} {
  puts "timing model: no port declarations in $::env(NETLIST)"
  exit 1
}
set context [open $::env(CONTEXT_FILE) w]
puts $context "module $::env(TOP)_context ([join $names {, }]);"
puts $context [join $declarations "\n"]
puts $context "  $::env(TOP) u_block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
puts $context "endmodule"
close $context
read_verilog $::env(CONTEXT_FILE)
link_design $::env(TOP)_context

# The model's context reads the same constraints as the flat layout. Its
# exceptions to inner cells match nothing here, and its derates then apply to
# the model's delay arcs, which were written without them.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] views_port_timing.tcl]
write_port_timing $::env(PORT_TIMING)

proc read_port_timing {file_name} {
  set found {}
  set in [open $file_name]
  while {[gets $in line] >= 0} {
    if {[llength $line] == 3 && [lindex $line 2] eq "none"} {
      dict set found [lrange $line 0 1] none
    } elseif {[llength $line] == 5 && [string is double -strict [lindex $line 2]]} {
      dict set found [lrange $line 0 1] [lrange $line 2 3]
    } else {
      puts "timing model: unparsed line in $file_name: $line"
      incr ::failures
    }
  }
  close $in
  return $found
}

set failures 0
set flat [read_port_timing $::env(FLAT_TIMING)]
set model [read_port_timing $::env(PORT_TIMING)]
if {![dict size $flat]} {
  puts "timing model: no port timing in $::env(FLAT_TIMING)"
  exit 1
}

set compared 0
set largest 0.0
set largest_port ""
set loads 0
set pessimistic 0
set largest_load 0.0
set largest_load_port ""
dict for {key figure} $flat {
  if {![dict exists $model $key]} {
    puts "timing model: $key is missing from the model's timing"
    incr failures
    continue
  }
  set other [dict get $model $key]
  if {$figure eq "none" || $other eq "none"} {
    if {$figure ne $other} {
      puts "timing model: $key is timed only in [expr {$figure eq "none" ? "the model" : "the flat layout"}]"
      incr failures
    }
    continue
  }
  lassign $figure time kind
  set difference [expr {[lindex $other 0] - $time}]

  if {$kind eq "load"} {
    incr loads
    if {abs($difference) > abs($largest_load)} {
      set largest_load $difference
      set largest_load_port [lindex $key 0]
    }
    if {abs($difference) > $::env(LOAD_TOLERANCE)} {
      puts [format "timing model: %s load flat %.5f, model %.5f, %+.5f pF" [lindex $key 0] $time [lindex $other 0] $difference]
      incr failures
    }
    continue
  }

  # A set_max_delay -ignore_clock_latency bound has no form in a model, whose
  # arcs count from the clock pin, so these ports are listed but not compared.
  if {$kind eq "bound"} {
    puts [format "timing model: %s bounded by set_max_delay, flat %.4f, model %.4f, not compared" $key $time [lindex $other 0]]
    continue
  }
  incr compared
  if {abs($difference) > abs($largest)} {
    set largest $difference
    set largest_port $key
  }

  # The model is optimistic where it accepts a later setup or an earlier hold
  # arrival at an input, or gives an output an earlier max or later min arrival.
  set input [expr {[get_property [get_ports [lindex $key 0]] direction] eq "input"}]
  set sign [expr {($input ? 1 : -1) * ([lindex $key 1] eq "max" ? 1 : -1)}]
  if {abs($difference) <= $::env(TOLERANCE)} {
    continue
  }
  set message [format "%s flat %.4f, model %.4f, %+.4f ns" $key $time [lindex $other 0] $difference]
  if {$sign * $difference > 0} {
    puts "timing model: $message, optimistic"
    incr failures
  } elseif {abs($difference) > $::env(PESSIMISM)} {
    puts "timing model: $message, pessimistic beyond [format %.3f $::env(PESSIMISM)] ns"
    incr failures
  } else {
    puts "timing model: $message, pessimistic"
    incr pessimistic
  }
}
dict for {key figure} $model {
  if {![dict exists $flat $key]} {
    puts "timing model: $key is timed only in the model"
    incr failures
  }
}

puts [format "timing model: %d port times compared, largest difference %+.4f ns at %s, %d pessimistic beyond %.3f ns; %d loads, largest difference %+.5f pF at %s; %d failures" \
  $compared $largest $largest_port $pessimistic $::env(TOLERANCE) $loads $largest_load $largest_load_port $failures]
exit [expr {$failures > 0}]
