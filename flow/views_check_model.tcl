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

# The model's context reads the same constraints as the flat layout, whose
# exceptions to inner cells match nothing here. The model carries the block's
# derates in its arcs, so the context must not apply them a second time.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_timing_derate
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] views_port_timing.tcl]
write_port_timing $::env(PORT_TIMING)
puts "timing model: port timing of $::env(LIBERTY_FILE) in $::env(PORT_TIMING)"
