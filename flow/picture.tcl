# LAYOUT PICTURE
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Layers/M5" visible true
save_image -resolution 0.25 $::env(FLOW_IMAGE)
