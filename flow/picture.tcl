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
gui::show $pictures false
