foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

write_abstract_lef $::env(ABSTRACT_FILE)
