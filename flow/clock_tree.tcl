# CLOCK CELLS
# Base-Vt buffers that the kit update leaves allowed, so that its ECO never
# has to touch the tree. The banned list is derived from the installed kit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set banned_file [open $::env(FLOW_BANNED_CELLS)]
set banned [split [string trim [read $banned_file]] "\n"]
close $banned_file

set clock_buffers {}
foreach cell [get_lib_cells */BUFx*_ASAP7_75t_L] {
  set name [get_name $cell]
  if {$name in $banned || [lsearch -exact $clock_buffers $name] >= 0} {
    continue
  }
  set unused 0
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      set unused 1
    }
  }
  if {!$unused} {
    lappend clock_buffers $name
  }
}
foreach cell {BUFx16f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} {
  if {$cell ni $clock_buffers} {
    utl::error FLW 40 "$cell is not an allowed clock buffer"
  }
}
puts "clock buffers: $clock_buffers"
set ::trunk_cell BUFx16f_ASAP7_75t_L

# FLOORPLAN FIGURES
# The macro row splits the core into a south and a north logic band.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set row_y0 $core_y1
set row_y1 $core_y0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [$inst getBBox]
  set row_y0 [expr {min($row_y0, double([$box yMin]) / $dbu)}]
  set row_y1 [expr {max($row_y1, double([$box yMax]) / $dbu)}]
}
set south_band [expr {$row_y0 - $core_y0}]
set north_band [expr {$core_y1 - $row_y1}]
puts [format "bands: south %.1f um, macro row %.1f to %.1f um, north %.1f um" \
        $south_band $row_y0 $row_y1 $north_band]

# SRAM CLOCK PINS
# Taken off the clock nets here, so the tree balances registers only.
# sram_clock.tcl gives them a tree of their own once this one is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins off the tree: [llength $::sram_clock_pins]"

# CORE CLOCK TRUNK
# A root buffer at the west-edge pin, then a buffered trunk along the long
# axis under the macro row to the centre of the core. The trunk is kept
# from the tree builder (dont_touch), which builds the balanced tree from
# its end, so every register sees the same trunk, whatever its distance
# from the pin.
set first_row [lindex [$block getRows] 0]
lassign [$first_row getOrigin] ::row_x0 ::row_origin_y
set ::site_width [[$first_row getSite] getWidth]
set ::row_height [[$first_row getSite] getHeight]

proc trunk_buffer {name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::trunk_cell]
  set inst [odb::dbInst_create $block $master $name]
  set width [$master getWidth]
  set sites [expr {round(($x * $dbu - $::row_x0) / $::site_width)}]
  set site_x [expr {$::row_x0 + $sites * $::site_width}]
  set rows [expr {int(($y * $dbu - $::row_origin_y) / $::row_height)}]
  set site_y [expr {$::row_origin_y + $rows * $::row_height}]
  $inst setLocation [expr {$site_x - $width / 2}] $site_y
  $inst setPlacementStatus PLACED
  return $inst
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

set clock_net [$block findNet core_clk]
set sinks [$clock_net getITerms]
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
set trunk_y [expr {$row_y0 - 2.0}]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set trunk_step 64.0

set points [list [list [expr {$core_x0 + 2.0}] $pin_y]]
for {set x [expr {$core_x0 + $trunk_step}]} {$x < $centre_x} {set x [expr {$x + $trunk_step}]} {
  lappend points [list $x $trunk_y]
}
lappend points [list $centre_x $trunk_y]

# Buffers and nets get names of their own, because a net named like an
# instance is read back from the parasitics file unannotated.
set driver_net $clock_net
set index 0
foreach point $points {
  set inst [trunk_buffer core_clk_trunk_buffer_$index {*}$point]
  connect $inst A $driver_net
  set driver_net [odb::dbNet_create $block core_clk_trunk_$index]
  $driver_net setSigType CLOCK
  connect $inst Y $driver_net
  set_dont_touch [get_cells core_clk_trunk_buffer_$index]
  incr index
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $driver_net
}
set ::core_clock_root [$driver_net getName]
puts "core_clk trunk: $index buffers, tree root net $::core_clock_root at x = [format %.1f $centre_x] um"

# TREE SETTINGS
# Leaf clusters no wider than the north band, so that no leaf net spans the
# macro row, and of at most 24 flops, which one leaf buffer drives within
# the clock slew limit. The non-default rule goes on the levels above the leaves in
# sram_clock.tcl.
set cluster_diameter [expr {floor($north_band)}]
set ::env(CTS_ARGS) [list -buf_list $clock_buffers -root_buf $::trunk_cell \
                       -sink_clustering_size 24 -sink_clustering_max_diameter $cluster_diameter \
                       -apply_ndr none]
puts "tree arguments: $::env(CTS_ARGS)"
