# DESIGN
# Highlights and labels work only inside the layout viewer, so once the
# design is read the script runs again in the viewer, offscreen.
if {![gui::enabled]} {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  read_def $::env(FLOW_DEF)
  gui::show "source [info script]" false
  exit
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc centre {box} {
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bounding box of a list of boxes, in um: x0 y0 x1 y1.
proc extent {boxes} {
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach box $boxes {
    set x0 [expr {min($x0, [um [$box xMin]])}]
    set y0 [expr {min($y0, [um [$box yMin]])}]
    set x1 [expr {max($x1, [um [$box xMax]])}]
    set y1 [expr {max($y1, [um [$box yMax]])}]
  }
  list $x0 $y0 $x1 $y1
}

# DISPLAY
# Cells, macros and their obstructions; no routing, power grid or names.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible false
gui::set_display_controls "Misc/Labels" visible true

# OUTLINE
lassign [extent [list [$block getDieArea]]] die_x0 die_y0 die_x1 die_y1
lassign [extent [list [$block getCoreArea]]] core_x0 core_y0 core_x1 core_y1

# MACROS AND BANDS
# The macro row of window buffers and plan memories splits the core into
# the two bands; the FIFO pair sits below it at the west end.
foreach master {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64} {
  set boxes($master) {}
}
set macro_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {![info exists boxes($master)]} {
    utl::error FLW 70 "unexpected macro $master"
  }
  lappend boxes($master) [$inst getBBox]
  incr macro_count
}
if {[llength $boxes(fakeram_256x64)] == 0 || [llength $boxes(fakeram7_256x34)] == 0} {
  utl::error FLW 73 "no macro row in the design"
}
lassign [extent [concat $boxes(fakeram_256x64) $boxes(fakeram7_256x34)]] row_x0 row_y0 row_x1 row_y1
lassign [extent $boxes(fakeram7_256x34)] plan_x0 plan_y0 plan_x1 plan_y1
lassign [extent $boxes(fakeregfile_64x64)] fifo_x0 fifo_y0 fifo_x1 fifo_y1
set row_middle [expr {($row_y0 + $row_y1) / 2}]
set label_size 11

add_label -position [list [expr {($row_x0 + $plan_x0) / 2}] $row_middle] -anchor center \
  -color black -size $label_size "window buffers"
add_label -position [list [expr {($plan_x1 + $row_x1) / 2}] $row_middle] -anchor center \
  -color black -size $label_size "window buffers"
add_label -position [list [expr {($plan_x0 + $plan_x1) / 2}] [expr {$row_y1 + 1.0}]] -anchor "bottom center" \
  -color white -size $label_size "plan"
add_label -position [list [expr {$fifo_x1 + 1.0}] [expr {($fifo_y0 + $fifo_y1) / 2}]] -anchor "left center" \
  -color white -size $label_size "FIFO"
add_label -position [list [expr {$core_x1 - 2.0}] [expr {$row_y1 + 1.0}]] -anchor "bottom right" \
  -color white -size $label_size "north band"
add_label -position [list [expr {$core_x1 - 2.0}] [expr {$row_y0 - 1.0}]] -anchor "top right" \
  -color white -size $label_size "south band"

# PINS
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  add_label -position [centre [$bterm getBBox]] -anchor center -color yellow -size 6 "\u25cf"
  incr pin_count
}

# CLOCK TRUNK
# The trunk buffers by name, the root buffer that the tree builder put in
# front of the first one, and the nets between them. Their own boxes are a
# pixel or two at this scale, so a marker stands over each.
set trunk_colour cyan
set trunk_group 2
set trunk {}
foreach inst [$block getInsts] {
  if {[regexp {^core_clk_trunk_buffer_\d+$} [$inst getName]]} {
    lappend trunk $inst
  }
}
if {[llength $trunk] == 0} {
  utl::error FLW 71 "no core_clk trunk buffers in the design"
}
set first [$block findInst core_clk_trunk_buffer_0]
set root_net [[$first findITerm A] getNet]
set root_driver [$root_net getFirstOutput]
if {$root_driver ne "NULL"} {
  lappend trunk [$root_driver getInst]
  gui::highlight_net [[[[$root_driver getInst] findITerm A] getNet] getName] $trunk_group
}
gui::highlight_net [$root_net getName] $trunk_group
foreach inst $trunk {
  gui::highlight_inst [$inst getName] $trunk_group
  gui::highlight_net [[[$inst findITerm Y] getNet] getName] $trunk_group
  add_label -position [centre [$inst getBBox]] -anchor center -color $trunk_colour -size 14 "\u25c6"
}

# SPARE GROUPS
# Instances spare_<band><index>_<role>; one marker on the centre of each group.
set spare_colour magenta
set spare_group 3
set spare_count 0
array set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[ns]\d\d)_} [$inst getName] -> group]} {
    continue
  }
  lappend spares($group) [$inst getBBox]
  gui::highlight_inst [$inst getName] $spare_group
  incr spare_count
}
foreach group [array names spares] {
  lassign [extent $spares($group)] x0 y0 x1 y1
  add_label -position [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] -anchor center \
    -color $spare_colour -size 10 "\u25a0"
}
if {$spare_count == 0} {
  puts "spare groups: none in this design"
  set spare_text "spare groups (none in this build)"
} else {
  puts "spare groups: [array size spares], $spare_count cells"
  set spare_text "spare groups ([array size spares])"
}

# LEGEND
# A strip under the die.
set legend_height 14.0
set legend_y [expr {$die_y0 - $legend_height / 2}]
set x [expr {$die_x0 + 2.0}]
add_label -position [list $x $legend_y] -anchor center -color yellow -size 6 "\u25cf"
add_label -position [list [expr {$x + 3.0}] $legend_y] -anchor "left center" -color white -size $label_size \
  "signal pins ($pin_count)"
set x [expr {$x + 50.0}]
add_label -position [list $x $legend_y] -anchor center -color $trunk_colour -size 14 "\u25c6"
add_label -position [list [expr {$x + 3.0}] $legend_y] -anchor "left center" -color white -size $label_size \
  "core_clk root at the west pin and trunk buffers, with their wires"
set x [expr {$x + 140.0}]
add_label -position [list $x $legend_y] -anchor center -color $spare_colour -size 10 "\u25a0"
add_label -position [list [expr {$x + 3.0}] $legend_y] -anchor "left center" -color white -size $label_size \
  $spare_text
add_label -position [list $die_x1 $legend_y] -anchor "right center" -color white -size $label_size \
  [format "die %.2f x %.2f um, core inset %.2f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
     [expr {$core_x0 - $die_x0}]]

# IMAGE
# One pixel per placement row: the viewer leaves out cells less than a pixel
# high, and the bands would go blank.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set margin 3.0
set image $::env(FLOW_IMAGE)
file delete $image
save_image -resolution $row_height \
  -area [list [expr {$die_x0 - $margin}] [expr {$die_y0 - $legend_height}] \
              [expr {$die_x1 + $margin}] [expr {$die_y1 + $margin}]] \
  $image
if {![file exists $image]} {
  utl::error FLW 72 "no image written to $image"
}
puts [format "floorplan picture: %d macros, %d signal pins, %d clock trunk and root buffers, %.2f um a pixel" \
        $macro_count $pin_count [llength $trunk] $row_height]
