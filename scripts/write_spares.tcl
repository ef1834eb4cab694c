# SPARE CELL LIST
# Every spare of the routed block, for the chip's ECO engineer: instance,
# cell, origin and orientation, band and group. The band letter and group
# are in the instance's name (spare_<n|s><group>_<role>).
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A spare is free while every input is on one of its group's tie nets and
# its output drives nothing but that tie net; a fix that rewires it makes it
# used.
proc spare_state {inst group} {
  set ties [list ${group}_low_gates ${group}_low_flops]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni $ties)} {
      return used
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getName] ni $ties} {
      return used
    }
  }
  return free
}

set rows {}
set groups [dict create]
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
    [$inst getOrient] $band $group [spare_state $inst $group]]

  set box [$inst getBBox]
  set extent [list $band [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $groups $group]} {
    lassign [lrange [dict get $groups $group] 1 end] x0 y0 x1 y1
    set extent [list $band [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                  [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set groups $group $extent
}
if {[llength $rows] == 0} {
  utl::error FLW 59 "no spare instances in $::env(SPARE_DB)"
}

set handle [open $::env(SPARE_LIST) w]
puts $handle "instance,cell,x_um,y_um,orientation,band,group,state"
foreach row [lsort -index 0 $rows] {
  puts $handle [join $row ,]
}
close $handle
puts "spare list: [llength $rows] instances in $::env(SPARE_LIST)"

# CELL KINDS
# Buffers and inverters include the hold buffers (HB) and the clock
# inverters (CKINVDC). Clock gates and macros count as sequential too, so
# they are told apart first.
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* $name]} {
    return gate
  }
  if {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
    return buffer
  }
  if {[$master isSequential]} {
    return register
  }
  return logic
}

# Nets reached from a net through buffers and inverters, and through the
# clock pins of clock gates where gates are passed. Each net maps to the
# last clock gate on its path, or to "" where there is none. A net with a
# port is left out, because the last reset stage of each domain also ends a
# scan chain and is buffered out to scan_out.
proc tree_nets {root pass_gates} {
  set reached [dict create $root ""]
  set queue [list $root ""]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net gate]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [cell_kind $inst]
      if {$kind eq "buffer"} {
        set next_gate $gate
      } elseif {$kind eq "gate" && $pass_gates && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set next_gate [$inst getName]
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && [llength [$next getBTerms]] == 0 &&
            ![dict exists $reached $next]} {
          dict set reached $next $next_gate
          lappend queue $next $next_gate
        }
      }
    }
  }
  return $reached
}

# Every pin of the net, at the centre of its box, under the given kind.
proc add_pins {kind net gate} {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend ::pins($kind) [list [$net getName] $gate \
      [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
}

set kinds {core_clk core_clk_gated dec_clk core_rst dec_rst}
foreach kind $kinds {
  set pins($kind) {}
}

# CLOCK LEAVES
# Leaves behind the dec_clk clock gates are left out, because a dec_clk
# spare flop is clocked from an ungated leaf.
foreach clock {core_clk dec_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 60 "no clock port $clock in $::env(SPARE_DB)"
  }
  dict for {net gate} [tree_nets [$port getNet] [expr {$clock eq "core_clk"}]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" &&
          [cell_kind [$iterm getInst]] eq "register"} {
        add_pins [expr {$gate eq "" ? $clock : "${clock}_gated"}] $net $gate
        break
      }
    }
  }
}

# SYNCHRONIZED RESETS
# The tree starts at the output of the synchronizer's second and last stage.
set bank_prefix ""
if {[info exists ::env(BANK_PREFIX)]} {
  set bank_prefix $::env(BANK_PREFIX)
}
foreach {kind synchronizer} [list core_rst ${bank_prefix}u_core_reset dec_rst ${bank_prefix}u_dec_reset] {
  set stages {}
  foreach inst [$block getInsts] {
    if {[string match $synchronizer.stage2* [$inst getName]] && [cell_kind $inst] eq "register"} {
      lappend stages $inst
    }
  }
  if {[llength $stages] != 1} {
    utl::error FLW 61 "[llength $stages] last-stage registers of $synchronizer, not one"
  }
  foreach output [[lindex $stages 0] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      dict for {net gate} [tree_nets [$output getNet] 0] {
        add_pins $kind $net ""
      }
    }
  }
}

# GROUP TABLE
# One row a group: its centre, and for each kind the nearest net by
# Manhattan distance from that centre to the centre of the net's nearest pin.
# The gated leaf also names its clock gate.
set table {}
foreach group [lsort -dictionary [dict keys $groups]] {
  lassign [dict get $groups $group] band x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set row [list $group $band [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]]]
  foreach kind $kinds {
    set best ""
    set best_distance Inf
    foreach pin $pins($kind) {
      lassign $pin name gate pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$distance < $best_distance} {
        set best [list $name $gate]
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 62 "group $group has no $kind net"
    }
    lappend row [lindex $best 0]
    if {$kind eq "core_clk_gated"} {
      lappend row [lindex $best 1]
    }
    lappend row [format %.2f [expr {$best_distance / $dbu}]]
  }
  lappend table [join $row ,]
}

set groups_path [file join [file dirname $::env(SPARE_LIST)] [$block getName]_spare_groups.csv]
set handle [open $groups_path w]
puts $handle [join {group band x_um y_um core_clk_net core_clk_um core_clk_gated_net core_clk_gate
  core_clk_gated_um dec_clk_net dec_clk_um core_rst_net core_rst_um dec_rst_net dec_rst_um} ,]
puts $handle [join $table "\n"]
close $handle
puts "spare groups: [llength $table] groups in $groups_path"
