# configuration clock gates
# The configuration registers of all 32 windows are spread over one area, so
# the tree builder brings all 32 clock gates to nearly the same centre, and
# their branches leave from there. Global routing overflowed there by one to
# three tracks in some placements. Around the gates' places the logic is held
# to a lower density by a second, incremental global placement, while the
# channel blockages still stand, so that the gates, their first buffers and
# their wires find room there.
set gate_x0 Inf
set gate_y0 Inf
set gate_x1 -Inf
set gate_y1 -Inf
set gates 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match u_config.*g_window* [$inst getName]] || ![regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr loads
    }
  }
  if {$loads > 0} {
    set x [expr {$sum_x / $loads}]
    set y [expr {$sum_y / $loads}]
    set gate_x0 [expr {min($gate_x0, $x)}]
    set gate_y0 [expr {min($gate_y0, $y)}]
    set gate_x1 [expr {max($gate_x1, $x)}]
    set gate_y1 [expr {max($gate_y1, $y)}]
    incr gates
  }
}
if {$gates == 0} {
  utl::error FLW 955 "no clock gate of u_config found"
}
set dbu [$block getDbUnitsPerMicron]
set gate_margin [expr {$::env(CONFIG_GATE_MARGIN) * $dbu}]
set gate_box [list \
  [expr {($gate_x0 - $gate_margin) / $dbu}] [expr {($gate_y0 - $gate_margin) / $dbu}] \
  [expr {($gate_x1 + $gate_margin) / $dbu}] [expr {($gate_y1 + $gate_margin) / $dbu}]]
set gate_blockage [create_blockage -region $gate_box -max_density $::env(CONFIG_GATE_DENSITY)]
puts [format "configuration clock gates: %d, logic held to %d%% from (%.1f, %.1f) to (%.1f, %.1f) um" $gates $::env(CONFIG_GATE_DENSITY) {*}$gate_box]
global_placement -incremental -density $::env(PLACE_DENSITY)

# The channel blockages serve the global placer alone. The legalizer and the
# placement checks take a density limit for a hard blockage, and the stream
# would carry them into the GDS, so all of them are removed here.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Spares come before the chains, so that their registers are stitched by
# place with the others.
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
