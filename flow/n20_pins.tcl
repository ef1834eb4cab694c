# CELL BAR
source [file join [file dirname [info script]] dont_use.tcl]

# PINS FROM RELEASE 1.0'S FRAME
# Every signal pin keeps its side, layer, size and order along its edge.
# North and south pins keep their place along the edge in proportion to the
# core's width. West pins keep their distance from the nearer edge. Those
# that sat at the macro row's height in release 1.0 move, in their order,
# to the nearest band edge, since the row now reaches the west edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Release 1.0's core and macro row keep-out
set frame_core {1.08 1.08 383.40 95.04}
set frame_row {31.04 77.04}

# The row as flow/macros.tcl places it, with its halo
set row_bottom [expr {$core_y1 - 20.0 - 42.0 - 2.0}]
set row_top [expr {$core_y1 - 20.0 + 2.0}]
set pin_pitch 0.192                      ;# two M4 tracks, between pins that move

set frame [open $::env(FRAME_PINS)]
set units 0
set pins {}
foreach line [split [read $frame] "\n"] {
  if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units]} {
    continue
  }
  if {![regexp {^\s*- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL \+ PORT \+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \) \+ PLACED \( ([0-9]+) ([0-9]+) \) N ;} \
          $line -> name layer x0 y0 x1 y1 x y]} {
    continue
  }
  lappend pins [list $name $layer \
    [expr {double($x + ($x0 + $x1) / 2) / $units}] [expr {double($y + ($y0 + $y1) / 2) / $units}] \
    [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
}
close $frame

# Nearest track of a layer
proc on_track {layer direction value} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$direction eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(($value * $dbu - $origin) / double($step))}]
  expr {double($origin + $index * $step) / $dbu}
}

# North and south edges
set scale [expr {($core_x1 - $core_x0) / ([lindex $frame_core 2] - [lindex $frame_core 0])}]
set frame_middle [expr {([lindex $frame_row 0] + [lindex $frame_row 1]) / 2}]
set height_change [expr {($core_y1 - $core_y0) - ([lindex $frame_core 3] - [lindex $frame_core 1])}]
set south {}
set north {}
set placed 0
foreach pin $pins {
  lassign $pin name layer x y width height
  if {$x > [lindex $frame_core 0]} {
    set x [on_track $layer x [expr {$core_x0 + ($x - [lindex $frame_core 0]) * $scale}]]
    if {$y > [lindex $frame_core 3]} {
      set y [expr {double([$die yMax]) / $dbu - $height / 2}]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
  } elseif {$y < $frame_middle} {
    lappend south [list $name $layer $x $y $width $height]
  } else {
    lappend north [list $name $layer $x [expr {$y + $height_change}] $width $height]
  }
}

# West edge, south band, from the row down
set limit $row_bottom
foreach pin [lsort -real -decreasing -index 3 $south] {
  lassign $pin name layer x y width height
  if {$y > $limit} {
    set y $limit
  }
  set y [on_track $layer y $y]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  set limit [expr {$y - $pin_pitch}]
  incr placed
}

# West edge, north band, from the row up
set limit $row_top
foreach pin [lsort -real -increasing -index 3 $north] {
  lassign $pin name layer x y width height
  if {$y < $limit} {
    set y $limit
  }
  set y [on_track $layer y $y]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  set limit [expr {$y + $pin_pitch}]
  incr placed
}

set ports [llength [get_ports *]]
if {$units == 0 || $placed != $ports} {
  utl::error FLW 70 "derivative pins: $placed of $ports ports placed from $::env(FRAME_PINS)"
}
if {$limit > $core_y1} {
  utl::error FLW 71 "derivative pins: the north band's west pins reach [format %.2f $limit] um, above the core"
}
utl::info FLW 72 [format "derivative pins: %d ports from %s, north and south scaled by %.4f" \
  $placed $::env(FRAME_PINS) $scale]
