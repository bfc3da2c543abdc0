foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The display controls and the heat map work only with the viewer running,
# so the pictures are taken inside it, offscreen.
set directory [pwd]
gui::show "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Misc/Instances/Names} visible false
  gui::fit
  save_image -width 4000 $directory/3_place.png

  gui::set_display_controls {Heat Maps/Placement Density} visible true
  gui::set_heatmap Placement ShowLegend 1
  save_image -width 4000 $directory/3_place_density.png
" false
