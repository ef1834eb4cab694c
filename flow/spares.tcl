# SPARE CELLS
# Groups of spare cells for metal-only fixes, placed after the first global
# placement: along the centre line of each logic band from end to end at a
# pitch that keeps two groups within reach of every register, one more in
# each interval that holds more control registers than its band's mean, and
# two groups in each of the macro row's end columns. Groups are FIXED, so
# later stages and the kit-update ECO leave them where they are.
# The flow sources this inside a procedure, so what the procedures below
# share is global.
global dbu rows obstacles first_row site_width row_height row_x_origin group_width group_row_count
source $::env(SPARE_REACH)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# GROUP
set group_rows {}
set handle [open $::env(SPARE_GROUP)]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
    continue
  }
  lassign $line row cell role
  if {[$db findMaster $cell] eq "NULL"} {
    utl::error FLW 50 "spare cell $cell is not in the libraries"
  }
  dict lappend group_rows $row [list $cell $role]
}
close $handle

set banned {}
if {[file exists $::env(FLOW_BANNED_CELLS)]} {
  set handle [open $::env(FLOW_BANNED_CELLS)]
  set banned [split [string trim [read $handle]] "\n"]
  close $handle
} else {
  utl::error FLW 51 "no banned cell list at $::env(FLOW_BANNED_CELLS)"
}
set group_width 0
dict for {row cells} $group_rows {
  set width 0
  foreach entry $cells {
    set cell [lindex $entry 0]
    if {[lsearch -exact $banned $cell] >= 0 || ![string match *_ASAP7_75t_L $cell]} {
      utl::error FLW 52 "spare cell $cell is banned by the kit update or not of the base Vt"
    }
    incr width [[$db findMaster $cell] getWidth]
  }
  set group_width [expr {max($group_width, $width)}]
}
set group_row_count [dict size $group_rows]

# ROWS
# Placement rows by their origin y, with orientation and x extents; the
# macro halos and channels have none.
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set row_x_origin [lindex [$first_row getOrigin] 0]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc row_covers {y x0 x1} {
  if {![dict exists $::rows $y]} {
    return 0
  }
  foreach extent [dict get $::rows $y] {
    lassign $extent row_x0 row_x1
    if {$row_x0 <= $x0 && $x1 <= $row_x1} {
      return 1
    }
  }
  return 0
}

proc row_orient {y} {
  lindex [dict get $::rows $y] 0 2
}

# MACRO ROW AND BANDS
# The macro row is the largest set of macros that share one y origin; its
# edges and halos bound the bands, which run the whole length of the core.
lassign $::env(SPARE_MACRO_HALO) macro_halo_x macro_halo_y
set macros_at [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict lappend macros_at [[$inst getBBox] yMin] $inst
  }
}
set macro_row {}
dict for {y insts} $macros_at {
  if {[llength $insts] > [llength $macro_row]} {
    set macro_row $insts
  }
}
set first [[lindex $macro_row 0] getBBox]
set macro_x0 [$first xMin]
set macro_x1 [$first xMax]
set macro_y0 [$first yMin]
set macro_y1 [$first yMax]
foreach inst $macro_row {
  set box [$inst getBBox]
  set macro_x0 [expr {min($macro_x0, [$box xMin])}]
  set macro_x1 [expr {max($macro_x1, [$box xMax])}]
  set macro_y1 [expr {max($macro_y1, [$box yMax])}]
}
set row_x0 [expr {[um $macro_x0] - $macro_halo_x}]
set row_x1 [expr {[um $macro_x1] + $macro_halo_x}]
set row_y0 [expr {[um $macro_y0] - $macro_halo_y}]
set row_y1 [expr {[um $macro_y1] + $macro_halo_y}]
set row_centre [expr {($row_y0 + $row_y1) / 2}]
set bands [dict create \
  north [list $row_y1 $core_y1] \
  south [list $core_y0 $row_y0]]

# OBSTACLES
# Hard blockages (the channels), macros with their halos, and cells that are
# already fixed (taps and end caps); each group joins the list once placed.
set obstacles {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {x0 y0 x1 y1} {
  foreach box $::obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

# REGISTERS
# Control units are those whose fixes are most likely: configuration,
# ingress, scheduler, correlator and egress.
set control_units {u_config u_ingress u_scheduler u_correlator u_egress}
set bank_prefix ""
if {[info exists ::env(BANK_PREFIX)]} {
  set bank_prefix $::env(BANK_PREFIX)
}
set registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match DFF* $master]} {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set unit [lindex [split [string range [$inst getName] [string length $bank_prefix] end] .] 0]
  lappend registers [list $x $y [expr {$unit in $control_units}] [$inst getName]]
}

# SLOTS
# In a band h high, groups at most r - h/2 apart keep two within the reach r
# of a register at the band's far edge. The first and last groups stand at
# the core's ends, so the corners have two as well. An interval between two
# groups that holds more control registers than its band's mean gets a third
# group at its middle.
set group_width_um [um $group_width]
set first_x [expr {$core_x0 + $group_width_um / 2}]
set last_x [expr {$core_x1 - $group_width_um / 2}]
# A register at the far edge beside a group has the next group exactly at
# the reach, so a margin that the spare check holds (SPARE_REACH_MARGIN, um)
# comes off the reach here.
set layout_reach $spare_reach_um
if {[info exists ::env(SPARE_REACH_MARGIN)]} {
  set layout_reach [expr {$spare_reach_um - $::env(SPARE_REACH_MARGIN)}]
}
set slots {}
dict for {band extent} $bands {
  lassign $extent y0 y1
  set height [expr {$y1 - $y0}]
  set pitch [expr {$layout_reach - $height / 2}]
  set count [expr {int(ceil(($last_x - $first_x) / $pitch))}]
  set step [expr {($last_x - $first_x) / $count}]
  set centre_y [expr {($y0 + $y1) / 2}]
  set control [lrepeat $count 0]
  set control_total 0
  foreach register $registers {
    lassign $register x y is_control
    if {!$is_control || ($y > $row_centre) != ($band eq "north")} {
      continue
    }
    set index [expr {max(0, min($count - 1, int(($x - $first_x) / $step)))}]
    lset control $index [expr {[lindex $control $index] + 1}]
    incr control_total
  }
  set mean [expr {double($control_total) / $count}]
  set control_intervals 0
  for {set index 0} {$index <= $count} {incr index} {
    set x [expr {$first_x + $index * $step}]
    lappend slots [list $band base $x $centre_y $y0 $y1 $step]
    if {$index < $count && [lindex $control $index] > $mean} {
      incr control_intervals
      lappend slots [list $band control [expr {$x + $step / 2}] $centre_y $y0 $y1 $step]
    }
  }
  utl::info FLW 53 [format "spare groups, %s band: %.1f um high, %d groups %.1f um apart, %d intervals with control logic (mean %.0f registers)" \
    $band $height [expr {$count + 1}] $step $control_intervals $mean]
}

# Row ends: each column between the bands gets a group in each band's half.
# A row that reaches the core's end across its halo leaves no column there.
foreach {x0 x1} [list $core_x0 $row_x0 $row_x1 $core_x1] {
  if {$x1 - $x0 < $group_width_um} {
    continue
  }
  set x [expr {($x0 + $x1) / 2}]
  set span [expr {$row_y1 - $row_y0}]
  lappend slots [list south end $x [expr {$row_y0 + $span / 4}] $row_y0 $row_centre [expr {$x1 - $x0}]]
  lappend slots [list north end $x [expr {$row_y0 + 3 * $span / 4}] $row_centre $row_y1 [expr {$x1 - $x0}]]
}

# Gaps between macros inside a band: with SPARE_MACRO_GAPS set, each gap
# wide enough for a group gets one in the lower half of the macros' height,
# because the band's line then runs above the macros and leaves the
# registers at the gap's foot out of reach of a second group.
if {[info exists ::env(SPARE_MACRO_GAPS)] && $::env(SPARE_MACRO_GAPS)} {
  set band_macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && $inst ni $macro_row} {
      lappend band_macros [list [um [[$inst getBBox] xMin]] $inst]
    }
  }
  set band_macros [lmap entry [lsort -real -index 0 $band_macros] {lindex $entry 1}]
  foreach west [lrange $band_macros 0 end-1] east [lrange $band_macros 1 end] {
    set wbox [$west getBBox]
    set ebox [$east getBBox]
    set gap_x0 [expr {[um [$wbox xMax]] + $macro_halo_x}]
    set gap_x1 [expr {[um [$ebox xMin]] - $macro_halo_x}]
    if {[$wbox yMin] != [$ebox yMin] || $gap_x1 - $gap_x0 < $group_width_um} {
      continue
    }
    set y [expr {[um [$wbox yMin]] + [um [expr {[$wbox yMax] - [$wbox yMin]}]] / 4}]
    set band [expr {$y > $row_centre ? "north" : "south"}]
    lassign [dict get $bands $band] y0 y1
    lappend slots [list $band gap [expr {($gap_x0 + $gap_x1) / 2}] $y $y0 $y1 [expr {$gap_x1 - $gap_x0}]]
  }
}

# PLACEMENT
# Each group goes to the nearest spot to its slot, along its line first and
# then a row at a time away from it, where all its rows exist and nothing
# fixed stands; it may not leave its band or its interval.
proc find_spot {x y band_y0 band_y1 interval {share 2}} {
  set width $::group_width
  set height [expr {$::group_row_count * $::row_height}]
  set base_x [expr {round(($x * $::dbu - $width / 2.0 - $::row_x_origin) / $::site_width) * $::site_width + $::row_x_origin}]
  set base_row [expr {round(($y * $::dbu - $height / 2.0 - [lindex [$::first_row getOrigin] 1]) / $::row_height)}]
  set row_origin [lindex [$::first_row getOrigin] 1]
  set max_shift [expr {int($interval * $::dbu / $share / $::site_width)}]
  set max_rows [expr {int(($band_y1 - $band_y0) * $::dbu / $::row_height)}]
  for {set row_step 0} {$row_step <= $max_rows} {incr row_step} {
    foreach row_sign {1 -1} {
      set row_y [expr {$row_origin + ($base_row + $row_sign * $row_step) * $::row_height}]
      if {$row_y < $band_y0 * $::dbu || $row_y + $height > $band_y1 * $::dbu} {
        continue
      }
      for {set step 0} {$step <= $max_shift} {incr step} {
        foreach sign {1 -1} {
          set spot_x [expr {$base_x + $sign * $step * $::site_width}]
          if {[overlaps $spot_x $row_y [expr {$spot_x + $width}] [expr {$row_y + $height}]]} {
            continue
          }
          set covered 1
          for {set row 0} {$row < $::group_row_count} {incr row} {
            if {![row_covers [expr {$row_y + $row * $::row_height}] $spot_x [expr {$spot_x + $width}]]} {
              set covered 0
              break
            }
          }
          if {$covered} {
            return [list $spot_x $row_y]
          }
        }
      }
    }
  }
  return {}
}

# At a short reach half an interval can end inside a macro and its halo that
# fill the band's height, as the FIFO pair does at the south-west. With
# SPARE_PASS_MACROS set, such a group may move up to a whole interval along
# its line, past the macro, to the nearest place that holds it.
set pass_macros [expr {[info exists ::env(SPARE_PASS_MACROS)] && $::env(SPARE_PASS_MACROS)}]

# A band's end group that must pass a macro leaves the registers between
# that macro and the core's end with only the end column's group, so the
# column's half on that band gets a second group at the band's edge.
if {$pass_macros} {
  foreach {end_x x0 x1} [list $first_x $core_x0 $row_x0 $last_x $row_x1 $core_x1] {
    if {$x1 - $x0 < $group_width_um} {
      continue
    }
    foreach slot $slots {
      lassign $slot band kind x y y0 y1 interval
      if {$kind ne "base" || abs($x - $end_x) > 1e-6 || [find_spot $x $y $y0 $y1 $interval] ne ""} {
        continue
      }
      if {$band eq "south"} {
        set edge [list $row_y0 $row_y0 $row_centre]
      } else {
        set edge [list $row_y1 $row_centre $row_y1]
      }
      lassign $edge edge_y edge_y0 edge_y1
      lappend slots [list $band end [expr {($x0 + $x1) / 2}] $edge_y $edge_y0 $edge_y1 [expr {$x1 - $x0}]]
      utl::info FLW 64 [format "spare group of the %s band at x %.1f um must pass a macro, so the end column gets a second group" \
        $band $x]
    }
  }
}
set band_index [dict create north 0 south 0]
set manifest {}
set groups {}
set spare_count 0
foreach slot [lsort -index 2 -real $slots] {
  lassign $slot band kind x y y0 y1 interval
  set spot [find_spot $x $y $y0 $y1 $interval]
  if {$spot eq "" && $pass_macros} {
    set spot [find_spot $x $y $y0 $y1 $interval 1]
    if {$spot ne ""} {
      utl::info FLW 63 [format "spare group of the %s band near x %.1f um moved past a macro to x %.1f um" \
        $band $x [expr {[um [lindex $spot 0]] + [um $group_width] / 2}]]
    }
  }
  if {$spot eq ""} {
    utl::error FLW 54 [format "no room for a spare group in the %s band near x %.1f um" $band $x]
  }
  lassign $spot spot_x spot_y
  set index [dict get $band_index $band]
  dict incr band_index $band
  set group [format "spare_%s%02d" [string index $band 0] $index]

  set tie_flops [odb::dbNet_create $block ${group}_low_flops]
  set tie_gates [odb::dbNet_create $block ${group}_low_gates]
  set members {}
  dict for {row cells} $group_rows {
    set cell_y [expr {$spot_y + $row * $row_height}]
    set cell_x $spot_x
    foreach entry $cells {
      lassign $entry cell role
      set master [$db findMaster $cell]
      set inst [odb::dbInst_create $block $master ${group}_$role]
      $inst setOrient [row_orient $cell_y]
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus FIRM
      incr cell_x [$master getWidth]
      lappend members [list $inst $role]
      incr spare_count
    }
  }

  # Every input low: the flops' on one tie cell, the gates' on the other.
  foreach member $members {
    lassign $member inst role
    switch -glob $role {
      tie_flops { [$inst findITerm L] connect $tie_flops }
      tie_gates { [$inst findITerm L] connect $tie_gates }
      tiehi {}
      default {
        set net [expr {[string match flop_* $role] ? $tie_flops : $tie_gates}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $net
          }
        }
      }
    }
  }

  # The tree builder stops on a dont_touch flop, so the flops stay free;
  # their clock is tied, so nothing times or balances them.
  foreach member $members {
    lassign $member inst role
    if {![string match flop_* $role]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_flops setDoNotTouch 1
  $tie_gates setDoNotTouch 1

  set centre_x [expr {[um $spot_x] + [um $group_width] / 2}]
  set centre_y [expr {[um $spot_y] + $group_row_count * [um $row_height] / 2}]
  lappend groups [list $centre_x $centre_y]
  lappend manifest [format "%s %s %s %.3f %.3f" $group $band $kind $centre_x $centre_y]
  lappend obstacles [list $spot_x $spot_y [expr {$spot_x + $group_width}] \
    [expr {$spot_y + $group_row_count * $row_height}]]
}
global_connect

# REACH
# The two nearest groups of every register, as globally placed.
set nearest_max 0.0
set second_max 0.0
set farthest ""
foreach register $registers {
  lassign $register x y is_control name
  set distances {}
  foreach group $groups {
    lassign $group group_x group_y
    lappend distances [expr {abs($x - $group_x) + abs($y - $group_y)}]
  }
  lassign [lsort -real $distances] nearest second
  set nearest_max [expr {max($nearest_max, $nearest)}]
  if {$second > $second_max} {
    set second_max $second
    set farthest [format "%s at (%.1f, %.1f)" $name $x $y]
  }
}
set handle [open $::env(SPARE_MANIFEST) w]
puts $handle "# group band kind x_um y_um (group centre), written by flow/spares.tcl"
puts $handle [join $manifest "\n"]
close $handle
utl::info FLW 55 [format "spare cells: %d groups, %d cells; nearest group at most %.1f um from a register, second nearest %.1f um (%s), reach %.1f um" \
  [llength $groups] $spare_count $nearest_max $second_max $farthest $spare_reach_um]
# Registers have not been legalized yet, and some still stand over macros,
# so the spare check judges the reach on the placed design.
if {$second_max > $spare_reach_um} {
  utl::warn FLW 56 "before legalization a register has fewer than two spare groups within the reach"
}
