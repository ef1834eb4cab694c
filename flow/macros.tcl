# MACRO ROW
# From south to north: logic band, the row of window buffers and plan
# memories, and the north logic band. Each pair of macros faces its pins into
# a routing channel under a hard placement blockage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set channel 6.0                         ;# between the pin edges of a pair
set north_band 20.0                     ;# logic above the row, halo included
set fifo_gap 14.0                       ;# logic between the two FIFO macros
set row_height 0.27

# Instances of one master whose names fit a pattern, in the order of the
# first index in their name (the carrier for window buffers).
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![string match $pattern [$inst getName]]} {
      continue
    }
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
      utl::error FLW 22 "no index in the name of [$inst getName]"
    }
    lappend found [list $index $inst]
  }
  lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Hard placement blockage over the channel between the placed pair; place_macro
# snaps the macros to the M4 track grid, so their boxes give the edges.
proc block_channel {west east} {
  set wbox [$west getBBox]
  set ebox [$east getBBox]
  odb::dbBlockage_create [ord::get_db_block] [$wbox xMax] [$wbox yMin] [$ebox xMin] [$wbox yMax]
}

set windows [macros_of fakeram_256x64 *]
set plans [macros_of fakeram7_256x34 *]
set fifos [macros_of fakeregfile_64x64 *]
if {[llength $windows] % 2 != 0 || [llength $plans] != 2 || [llength $fifos] != 2} {
  utl::error FLW 20 "macro count: [llength $windows] window buffers, [llength $plans] plan memories, [llength $fifos] FIFO halves"
}

set window_width [[[lindex $windows 0] getMaster] getWidth]
set window_width [expr {double($window_width) / $dbu}]
set plan_width [expr {double([[[lindex $plans 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $windows 0] getMaster] getHeight]) / $dbu}]
set pair_width [expr {2 * $window_width + $channel}]
set plan_pair_width [expr {2 * $plan_width + $channel}]

set row_y [snap [expr {$core_y1 - $north_band - $macro_height}] $row_height]
set centre [expr {($core_x0 + $core_x1) / 2}]

# Place a mirrored pair from its west edge: the west macro flipped (MY), so
# both pin edges face the channel.
proc place_pair {west east x y width channel height} {
  place $west $x $y MY
  place $east [expr {$x + $width + $channel}] $y R0
  block_channel $west $east
}

# PLAN MEMORIES
set plan_x [expr {$centre - $plan_pair_width / 2}]
place_pair {*}$plans $plan_x $row_y $plan_width $channel $macro_height

# WINDOW BUFFERS
# Carriers 0 to N/2-1 west of the plan pair, the rest east, pairs back to back.
set half [expr {[llength $windows] / 2}]
set pairs [expr {$half / 2}]
for {set p 0} {$p < $pairs} {incr p} {
  set x [expr {$plan_x - ($pairs - $p) * $pair_width}]
  place_pair {*}[lrange $windows [expr {2 * $p}] [expr {2 * $p + 1}]] $x $row_y $window_width $channel $macro_height
}
for {set p 0} {$p < $pairs} {incr p} {
  set x [expr {$plan_x + $plan_pair_width + $p * $pair_width}]
  set first [expr {$half + 2 * $p}]
  place_pair {*}[lrange $windows $first [expr {$first + 1}]] $x $row_y $window_width $channel $macro_height
}

# OUTPUT FIFO
# Flush with the south edge at the west end, pins facing east.
set fifo_width [expr {double([[[lindex $fifos 0] getMaster] getWidth]) / $dbu}]
place [lindex $fifos 0] $core_x0 $core_y0 MY
place [lindex $fifos 1] [expr {$core_x0 + $fifo_width + $fifo_gap}] $core_y0 MY

utl::info FLW 21 [format "macro row at y %.2f um, from x %.2f to %.2f um" $row_y \
  [expr {$plan_x - $pairs * $pair_width}] [expr {$plan_x + $plan_pair_width + $pairs * $pair_width}]]
