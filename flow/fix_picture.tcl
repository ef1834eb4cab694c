# FIX PICTURE
# The threshold fix's used spares and the nets whose pins it changed,
# highlighted over the routed block around the spare group.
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

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Used spares from the stage's list, nets from their pins.
set nets [dict create]
set boxes {}
set handle [open $::env(FIX_USED)]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  set inst [$block findInst [lindex $line 0]]
  if {$inst eq "NULL"} {
    utl::error FLW 80 "used spare [lindex $line 0] is not in the design"
  }
  gui::highlight_inst [$inst getName] 1
  lappend boxes [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
close $handle

set x0 Inf
set y0 Inf
set x1 -Inf
set y1 -Inf
foreach net [dict values $nets] {
  gui::highlight_net [$net getName] 0
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
}
foreach box $boxes {
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {3 * $dbu}]
set area [list [expr {double($x0 - $margin) / $dbu}] [expr {double($y0 - $margin) / $dbu}] \
           [expr {double($x1 + $margin) / $dbu}] [expr {double($y1 + $margin) / $dbu}]]
puts "fix picture: [dict size $nets] nets, area $area um"
save_image -area $area -resolution 0.008 $::env(FLOW_IMAGE)
