# CELL BAR
source [file join [file dirname [info script]] dont_use.tcl]

# PINS OF THE SLOT
# The chip keeps one slot for either grade, so every signal pin stands where
# release 1.0's frame has it, on its layer and with its size. The pins are
# fixed, so that the flow's pin placer leaves them, and take release 1.0's
# status (placed) once it has run (frame_pins_placed.tcl, before global
# placement).
set frame [open $::env(FRAME_PINS)]
set units 0
set placed 0
foreach line [split [read $frame] "\n"] {
  if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units]} {
    continue
  }
  if {![regexp {^\s*- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL \+ PORT \+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \) \+ PLACED \( ([0-9]+) ([0-9]+) \) N ;} \
          $line -> name layer x0 y0 x1 y1 x y]} {
    continue
  }
  set center_x [expr {double($x + ($x0 + $x1) / 2) / $units}]
  set center_y [expr {double($y + ($y0 + $y1) / 2) / $units}]
  set width [expr {double($x1 - $x0) / $units}]
  set height [expr {double($y1 - $y0) / $units}]
  place_pin -pin_name $name -layer $layer -location [list $center_x $center_y] -pin_size [list $width $height]
  incr placed
}
close $frame

set ports [llength [get_ports *]]
if {$units == 0 || $placed != $ports} {
  utl::error FLW 60 "frame pins: $placed of $ports ports placed from $::env(FRAME_PINS)"
}
utl::info FLW 61 "frame pins: $placed ports placed as in $::env(FRAME_PINS)"
