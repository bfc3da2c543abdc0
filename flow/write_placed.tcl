# spares
# Legalized with the rest of the design, the spares are fixed from here on,
# so that the clock tree, the repairs and later fixes place around them. The
# database calls the DEF status FIXED by the name FIRM.
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spares
  }
}
puts "spares: $spares cells fixed"

# placed views for other tools
# Tap cells carry no logic and stay out of the netlist.
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/3_place.v
