foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Each layer in use is blocked over the whole die, so that the abstract does
# not follow the routing and stays the same for every revision.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_FILE)
