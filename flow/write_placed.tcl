# placed views for other tools
# Tap cells carry no logic and stay out of the netlist.
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/3_place.v
