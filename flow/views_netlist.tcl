foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# devices of each cell in the kit's netlist
set devices {}
set cell ""
set spice [open $::env(CELL_SPICE)]
while {[gets $spice line] >= 0} {
  set words [split [string trim $line]]
  set keyword [string tolower [lindex $words 0]]
  if {$keyword eq ".subckt"} {
    set cell [lindex $words 1]
    dict set devices $cell 0
  } elseif {$keyword eq ".ends"} {
    set cell ""
  } elseif {$cell ne "" && [regexp {^[a-z]} $keyword]} {
    dict incr devices $cell
  }
}
close $spice

# Cells without a signal pin (taps, fill, decaps) join only the supplies, so
# the plain netlist leaves them out. The netlist with supplies keeps all but
# the spacers without devices, the fill cells: they hold no device and no well
# or substrate contact, so an extracted layout has nothing of theirs to
# compare. The kit's own LEF calls the decaps spacers too, and they stay.
set supply_only {}
set empty_spacers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend supply_only $name
    }
    if {[$master getType] eq "CORE_SPACER" && [dict exists $devices $name] && ![dict get $devices $name]} {
      lappend empty_spacers $name
    }
  }
}

write_verilog -remove_cells $supply_only $::env(NETLIST)
write_verilog -include_pwr_gnd -remove_cells $empty_spacers $::env(POWER_NETLIST)
