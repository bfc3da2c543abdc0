foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The display controls and the heat map work only with the viewer running,
# so the pictures are taken inside it, offscreen.
set image [file join [pwd] $::env(PICTURE)]
set pictures "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Misc/Instances/Names} visible false
  gui::set_display_controls {Shape Types/Pins} visible false
  gui::fit
  save_image -width 4000 $image.png
  save_image -width 1200 ${image}_small.png
"
if {[info exists ::env(DENSITY_MAP)]} {
  append pictures "
    gui::set_display_controls {Heat Maps/Placement Density} visible true
    gui::set_heatmap Placement ShowLegend 1
    save_image -width 4000 ${image}_density.png
  "
}

# spares
# The last picture hides the heat map and the signal wires, so that the
# highlighted spare cells and their tie cells stand out.
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares
  }
}
if {$spares > 0} {
  append pictures "
    gui::set_display_controls {Heat Maps/Placement Density} visible false
    gui::set_display_controls {Nets/*} visible false
    select -type Inst -name spare_* -highlight 0
    save_image -width 4000 ${image}_spares.png
    save_image -width 1400 ${image}_spares_small.png
  "
}
gui::show $pictures false
