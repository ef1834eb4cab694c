# SPARE CELL LIST
# Every spare of the routed block, for the chip's ECO engineer: instance,
# cell, origin and orientation, band and group. The band letter and group
# are in the instance's name (spare_<n|s><group>_<role>).
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^(spare_([ns])\d+)_\w+$} $name -> group letter]} {
    utl::error FLW 57 "spare instance $name does not follow spare_<n|s><group>_<role>"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    utl::error FLW 58 "spare instance $name is not fixed"
  }
  lassign [$inst getLocation] x y
  set band [expr {$letter eq "n" ? "north" : "south"}]
  lappend rows [list $name [[$inst getMaster] getName] \
    [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
    [$inst getOrient] $band $group]
}
if {[llength $rows] == 0} {
  utl::error FLW 59 "no spare instances in $::env(SPARE_DB)"
}

set handle [open $::env(SPARE_LIST) w]
puts $handle "instance,cell,x_um,y_um,orientation,band,group"
foreach row [lsort -index 0 $rows] {
  puts $handle [join $row ,]
}
close $handle
puts "spare list: [llength $rows] instances in $::env(SPARE_LIST)"
