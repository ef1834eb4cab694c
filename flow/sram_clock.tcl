# SRAM CLOCK GROUP
# The SRAM clock pins get a tree of their own, four levels deep against the
# register tree's eleven to thirteen: a BUFx24 at the clock pin that drives
# a BUFx16f root at the centre, a BUFx16f branch at the middle of each half,
# and one BUFx12f for each pair of pins that face one channel (each pin
# loads 25 fF). Read and write paths at the SRAMs have over 200 ps of setup
# slack at SS, while their inputs need 50 ps of hold, so this shorter tree
# clocks every SRAM ahead of its registers, which meets hold at most SRAM
# inputs without delay cells. The decoder-side FIFO clocks hang on one
# BUFx12f on the dec_clk port net, ahead of its local tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The group's cells must be ones that the kit update allows.
set banned_file [open $::env(FLOW_BANNED_CELLS)]
set banned [split [string trim [read $banned_file]] "\n"]
close $banned_file
foreach cell {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
  if {$cell in $banned} {
    utl::error FLW 42 "$cell is banned by the kit update"
  }
}
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set centre_x [expr {($core_x0 + $core_x1) / 2}]

proc sram_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  $inst setLocation [expr {round($x * $dbu / 54.0) * 54}] [expr {int($y * $dbu / 270) * 270}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc pin_xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

# Pins within 25 um of each other share a buffer: the two pins of a channel,
# or the two FIFO write clocks.
set groups {}
set row_y0 1e9
set row_y1 0.0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  if {$net_name eq "dec_clk"} {
    continue
  }
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    set row_y0 [expr {min($row_y0, double([[$inst getBBox] yMin]) / $dbu)}]
    set row_y1 [expr {max($row_y1, double([[$inst getBBox] yMax]) / $dbu)}]
  }
  set iterm [$inst findITerm $pin_name]
  lassign [pin_xy $iterm] x y
  set joined 0
  for {set g 0} {$g < [llength $groups]} {incr g} {
    lassign [lindex $groups $g] group_x group_y members
    if {abs($group_x - $x) < 25.0 && abs($group_y - $y) < 25.0} {
      lappend members $iterm
      set count [llength $members]
      set group_x [expr {($group_x * ($count - 1) + $x) / $count}]
      lset groups $g [list $group_x $group_y $members]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list $x $y [list $iterm]]
  }
}
set south_y [expr {$row_y0 - 1.5}]
set north_y [expr {$row_y1 + 2.5}]

# Root at the centre and a branch at the middle of each half, under the
# row; each branch feeds the pair buffers of its half.
set pin_box [[$block findBTerm core_clk] getBBox]
set feed [sram_buffer sram_clk_feed BUFx24_ASAP7_75t_L [expr {$core_x0 + 3.0}] \
            [expr {double([$pin_box yMin]) / $dbu}] [$block findNet core_clk]]
set root [sram_buffer sram_clk_root BUFx16f_ASAP7_75t_L $centre_x $south_y $feed]
set branches {}
foreach side {-1 1} {
  set branch_x [expr {$centre_x + $side * $core_width / 4}]
  set name sram_clk_branch_[expr {$side < 0 ? "west" : "east"}]
  lappend branches [list $branch_x [sram_buffer $name BUFx16f_ASAP7_75t_L $branch_x $south_y $root]]
}

set index 0
foreach group $groups {
  lassign $group group_x group_y members
  set nearest ""
  foreach branch $branches {
    lassign $branch branch_x branch_net
    if {$nearest eq "" || abs($branch_x - $group_x) < $distance} {
      set distance [expr {abs($branch_x - $group_x)}]
      set nearest $branch_net
    }
  }
  set buffer_y [expr {$group_y > $row_y0 ? $north_y : $group_y}]
  set net [sram_buffer sram_clk_pair_$index BUFx12f_ASAP7_75t_L $group_x $buffer_y $nearest]
  foreach iterm $members {
    $iterm connect $net
  }
  incr index
}

# The FIFO read clocks share one buffer between the two macros.
set dec_pins {}
set dec_x 0.0
set dec_y 0.0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  if {$net_name eq "dec_clk"} {
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lappend dec_pins $iterm
    lassign [pin_xy $iterm] x y
    set dec_x [expr {$dec_x + $x}]
    set dec_y [expr {$dec_y + $y}]
  }
}
set dec_net [sram_buffer sram_clk_dec BUFx12f_ASAP7_75t_L [expr {$dec_x / [llength $dec_pins]}] \
               [expr {$dec_y / [llength $dec_pins]}] [$block findNet dec_clk]]
foreach iterm $dec_pins {
  $iterm connect $dec_net
}
detailed_placement

# LEAD AT SS
# Against the mean arrival at the registers of each clock.
proc register_mean {clock} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc sram_arrivals {clock} {
  set arrivals {}
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    if {($net_name eq "dec_clk") == ($clock eq "dec_clk")} {
      set pin [get_pins "[string map {\\ {}} $inst_name]/$pin_name"]
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[string match sram_clk_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

foreach clock {core_clk dec_clk} {
  set mean [register_mean $clock]
  set arrivals [sram_arrivals $clock]
  puts [format "%s: mean register clock arrival %.1f ps, SRAM clock pins %.1f to %.1f ps, lead %.1f to %.1f ps" \
          $clock $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
          [expr {$mean - [tcl::mathfunc::max {*}$arrivals]}] [expr {$mean - [tcl::mathfunc::min {*}$arrivals]}]]
}

# NON-DEFAULT RULE
# Double spacing on the trunk and on every tree net above the leaf
# clusters; the leaf nets keep the default rule, since their pins crowd M1
# and M2.
create_ndr -name clock_double_space -spacing *2

# CLOCK_TRUNK_SPACING widens the rule on M4 to M7 for the register trunk
# and the SRAM group: the estimates price a spaced net without neighbours,
# and at two spacings the router ran signal wires two tracks from these
# runs of 60 to 310 um (runs/046).
set trunk_rule ""
if {[info exists ::env(CLOCK_TRUNK_SPACING)] && $::env(CLOCK_TRUNK_SPACING) ne ""} {
  set trunk_rule clock_trunk_space
  create_ndr -name $trunk_rule -spacing [list M1:M3 *2 M4:M7 *$::env(CLOCK_TRUNK_SPACING)]
}
set ruled 0
set trunk_ruled 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master]} {
      set leaf 1
    }
  }
  if {!$driven || $leaf} {
    continue
  }
  set name [$net getName]
  if {$trunk_rule ne "" && ([string match core_clk_trunk_* $name] || [string match sram_clk_* $name])} {
    assign_ndr -ndr $trunk_rule -net $name
    incr trunk_ruled
  } else {
    assign_ndr -ndr clock_double_space -net $name
  }
  incr ruled
}
puts "non-default rule on $ruled clock nets"
if {$trunk_rule ne ""} {
  puts "$trunk_rule at $::env(CLOCK_TRUNK_SPACING) spacings on $trunk_ruled trunk nets"
}
