# OUTLINE FROM THE SYNTHESIZED AREA
# The core holds cells, taps and macros at 53% utilization, 4:1 with the long
# axis east-west for the die, which adds a margin of four rows on every side.
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set utilization 0.53
set row 0.27
set site 0.054
set margin [expr {4 * $row}]
set tap_area [expr {0.108 * $row}]
set tap_distance 25.0

# Taps depend on the core they fill, so the size is found in a few rounds.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set round 0} {$round < 4} {incr round} {
  set height [expr {sqrt($core_area) / 2}]
  set width [expr {4 * $height}]
  set taps [expr {($height / $row) * ($width / $tap_distance + 2)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}

# The die is 4:1, so the core is 4H + 6m wide for a core height H and a margin m.
set height [expr {(-6 * $margin + sqrt(36 * $margin * $margin + 16 * $core_area)) / 8}]
set height [expr {round($height / $row) * $row}]
set die_height [expr {$height + 2 * $margin}]
set die_width [expr {4 * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]

puts "OUTLINE"
puts [format "  cells %d, cell area %.1f um2, macro area %.1f um2, taps about %.0f (%.1f um2)" \
  $cells $cell_area $macro_area $taps [expr {$taps * $tap_area}]]
puts [format "  core at 53%%: %.1f um2, %.2f by %.2f um" $core_area $core_width $height]
puts [format "  utilization at that core: %.1f%%" \
  [expr {100 * ($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $height)}]]
puts [format "  DIE_AREA  = 0 0 %.2f %.2f" $die_width $die_height]
puts [format "  CORE_AREA = %.2f %.2f %.2f %.2f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
