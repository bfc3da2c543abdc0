foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

# parasitics
# The timer sees the extracted wires only once the SPEF is read back.
define_process_corner -ext_model_index 0 $::env(RC_CORNER)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)

# constraints
# The port budgets count from the clock tree's mean arrival, which the
# constraints measure only once they are told that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(TOP) $::env(LIBERTY_FILE)
