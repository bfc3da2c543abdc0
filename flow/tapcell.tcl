lassign $::env(MACRO_HALO) halo_x halo_y

# rows are cut around the macros by their halos, which close the pair gaps
tapcell \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -distance 14 \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y
