# LAYOUT PICTURE
# Cells, macros and pins, without the power grid.
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
save_image -resolution 0.6 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(FLOW_IMAGE)
