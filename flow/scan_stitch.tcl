# SCAN CHAINS
# Chains are stitched by location after the first global placement: 15 on
# core_clk and the last on dec_clk. Each runs east along the south half of
# its band and back west along the north half, so both ends lie near the west
# edge, where place_pins then puts scan_in[i] and scan_out[i].
set block [ord::get_db_block]
set core_chains 15

# PINS FIXED BEFORE PLACEMENT
# With every pin fixed (SCAN_PINS_FIXED), the flow skips its placement
# without pins, so the chains are stitched after the global placement with
# pins instead (flow/scan_spares.tcl). Each chain then starts at its band's
# flop nearest scan_in[i] and ends at the one nearest scan_out[i], and the
# port buffers that placement added stay at the chain's ends.
set ::pins_fixed [expr {[info exists ::env(SCAN_PINS_FIXED)] && $::env(SCAN_PINS_FIXED)}]

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return {}
}

# First input of a buffer, inverter or clock gate, which the traces pass.
proc pass_through {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV|HB|CKINV|ICG)} $master]} {
    foreach pin {A CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        return [$iterm getNet]
      }
    }
  }
  return NULL
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind what
    if {$kind eq "port"} {
      return $what
    }
    if {$kind ne "inst"} {
      break
    }
    set net [pass_through $what]
  }
  utl::error FLW 10 "no clock port found for [$inst getName]"
}

# Flop or port behind a net, through buffers and inverters.
proc source_of {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind what
    if {$kind ne "inst"} {
      return [list $kind $what]
    }
    if {[string match SDFH* [[$what getMaster] getName]]} {
      return [list flop $what]
    }
    set net [pass_through $what]
    if {[string match ICG* [[$what getMaster] getName]]} {
      break
    }
  }
  return {}
}

# Flops that a flop's output reaches through buffers and inverters alone.
proc followers {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $load
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FLOPS BY DOMAIN
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
    set domain($inst) [clock_port $inst]
  }
}

# SYNCHRONIZERS
# A first stage is followed at once by its second stage, so that it feeds
# nothing but that flop and no chain ends on it.
set async_inputs $::env(SCAN_ASYNC_INPUTS)
set first_stages 0
foreach inst $flops {
  lassign [source_of [[$inst findITerm D] getNet]] kind what
  set foreign [expr {($kind eq "port" && $what in $async_inputs) ||
                     ($kind eq "flop" && $domain($what) ne $domain($inst))}]
  if {!$foreign} {
    continue
  }
  set next [followers $inst]
  if {[llength $next] != 1 || $domain([lindex $next 0]) ne $domain($inst)} {
    utl::error FLW 11 "synchronizer stage [$inst getName] feeds [llength $next] flops"
  }
  set tail($inst) [lindex $next 0]
  set inner([lindex $next 0]) 1
  incr first_stages
}

# UNITS BY DOMAIN
set units [dict create core_clk {} dec_clk {}]
foreach inst $flops {
  if {[info exists inner($inst)]} {
    continue
  }
  set unit [list $inst]
  if {[info exists tail($inst)]} {
    lappend unit $tail($inst)
  }
  if {![dict exists $units $domain($inst)]} {
    utl::error FLW 12 "[$inst getName] is clocked from $domain($inst)"
  }
  dict lappend units $domain($inst) [list {*}[centre $inst] $unit]
}

# Serpentine order of one band: east along the south half, west along the north.
# With the pins fixed, a band that stands taller than it is wide (the
# dec_clk column at the west end) runs along its height instead: north along
# the west half and south along the east half.
proc band_order {band {split_height ""}} {
  if {$::pins_fixed && [llength $band] > 1} {
    set xs [lmap entry $band {lindex $entry 0}]
    set ys [lmap entry $band {lindex $entry 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$height > $width} {
      set turned [lmap entry $band {list [lindex $entry 1] [lindex $entry 0] [lindex $entry 2]}]
      set turned [lsort -integer -index 1 $turned]
      set half [expr {[llength $turned] / 2}]
      set west [lsort -integer -index 0 [lrange $turned 0 [expr {$half - 1}]]]
      set east [lsort -integer -decreasing -index 0 [lrange $turned $half end]]
      set order {}
      foreach entry [concat $west $east] {
        lappend order {*}[lindex $entry 2]
      }
      return $order
    }
  }
  set band [lsort -integer -index 1 $band]
  set half [expr {[llength $band] / 2}]
  if {$split_height ne ""} {
    set below 0
    foreach entry $band {
      if {[lindex $entry 1] < $split_height} {
        incr below
      }
    }
    if {$below > 0 && $below < [llength $band]} {
      set half $below
    }
  }
  set south [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
  set north [lsort -integer -decreasing -index 0 [lrange $band $half end]]
  set order {}
  foreach entry [concat $south $north] {
    lappend order {*}[lindex $entry 2]
  }
  return $order
}

proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    utl::error FLW 16 "no placed pin $name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Index of the unit nearest a point, by Manhattan distance from the unit's
# first flop, or from its last flop with "last", where a chain ends.
proc nearest {band point {end first}} {
  lassign $point x y
  set best 0
  set best_distance -1
  for {set i 0} {$i < [llength $band]} {incr i} {
    if {$end eq "last"} {
      lassign [centre [lindex $band $i 2 end]] unit_x unit_y
    } else {
      lassign [lindex $band $i] unit_x unit_y
    }
    set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  return $best
}

# Distance from a point to a unit's first or last flop.
proc end_distance {entry point end} {
  if {$end eq "last"} {
    lassign [centre [lindex $entry 2 end]] x y
  } else {
    lassign $entry x y
  }
  expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}

# Middle of the macro row: the median height of the macros, most of which
# stand in the row.
proc macro_row_middle {} {
  set heights {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend heights [lindex [centre $inst] 1]
    }
  }
  if {[llength $heights] == 0} {
    utl::error FLW 18 "no macros to find the macro row by"
  }
  lindex [lsort -integer $heights] [expr {[llength $heights] / 2}]
}

# Bands go to chains in the order of their pins' mean height, so that each
# band lies beside its pins.
set core_units [lsort -integer -index 1 [dict get $units core_clk]]
set per_chain [expr {double([llength $core_units]) / $core_chains}]
set chain_order {}
for {set i 0} {$i < $core_chains} {incr i} {
  if {$::pins_fixed} {
    set height [expr {([lindex [pin_centre "scan_in\[$i\]"] 1] + [lindex [pin_centre "scan_out\[$i\]"] 1]) / 2}]
  } else {
    set height $i
  }
  lappend chain_order [list $i $height]
}
set chain_order [lsort -real -index 1 $chain_order]

set chains [lrepeat [expr {$core_chains + 1}] {}]
if {$::pins_fixed} {
  set macro_row_middle [macro_row_middle]
}
set members_of {}
for {set band 0} {$band < $core_chains} {incr band} {
  set chain [lindex $chain_order $band 0]
  set first [expr {round($band * $per_chain)}]
  set last [expr {round(($band + 1) * $per_chain) - 1}]
  dict set members_of $chain [lrange $core_units $first $last]
}
dict set members_of $core_chains [dict get $units dec_clk]
if {$::pins_fixed} {
  # CHAIN ENDS
  # Each chain starts at its band's unit whose first flop is nearest
  # scan_in[i] and ends at the one whose last flop is nearest scan_out[i]: a
  # synchronizer's two stages may stand far apart. Where that lies
  # beyond the reach, 10 um inside the floorplan check's bound of 160 um,
  # the chain takes the nearest unit of its domain that no chain has taken
  # as an end yet from the band that holds it. In between, the band runs in
  # its serpentine, and a band with units on both sides of the macro row
  # turns at the row, so that it crosses the row twice and not at every step.
  set reach [expr {150.0 * [$block getDbUnitsPerMicron]}]
  set ends {}
  for {set chain 0} {$chain <= $core_chains} {incr chain} {
    foreach pin [list "scan_in\[$chain\]" "scan_out\[$chain\]"] end {first last} {
      set point [pin_centre $pin]
      set own [dict get $members_of $chain]
      set index [nearest $own $point $end]
      set unit [lindex $own $index]
      set near [end_distance $unit $point $end]
      if {$near > $reach} {
        set best ""
        dict for {other list} $members_of {
          if {$other == $chain || ($other == $core_chains) != ($chain == $core_chains) || [llength $list] < 3} {
            continue
          }
          set candidate [nearest $list $point $end]
          set distance [end_distance [lindex $list $candidate] $point $end]
          if {$distance < $near} {
            set best [list $other $candidate]
            set near $distance
          }
        }
        if {$best ne ""} {
          lassign $best other candidate
          set list [dict get $members_of $other]
          set unit [lindex $list $candidate]
          dict set members_of $other [lreplace $list $candidate $candidate]
          lappend own $unit
          set index [expr {[llength $own] - 1}]
          utl::info FLW 20 "chain $chain takes its end at $pin from chain $other's band, [format %.1f [expr {$near / [$block getDbUnitsPerMicron]}]] um from the pin"
        }
      }
      dict lappend ends $chain $unit
      dict set members_of $chain [lreplace $own $index $index]
    }
  }
  for {set chain 0} {$chain <= $core_chains} {incr chain} {
    lassign [dict get $ends $chain] first last
    lset chains $chain [concat [lindex $first 2] [band_order [dict get $members_of $chain] $macro_row_middle] \
                          [lindex $last 2]]
  }
} else {
  for {set chain 0} {$chain <= $core_chains} {incr chain} {
    lset chains $chain [band_order [dict get $members_of $chain]]
  }
}

# STITCHING
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 13 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_scan"]
    $bterm connect $net
  }
  return $net
}

# The RTL ties each scan output low. The tie cell goes once nothing else reads it.
proc release_output {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $net
  }
}

# PORT BUFFERS
# Placement buffers every port but constant ones, and the scan outputs are
# tied low until now. Each scan port gets the buffer that placement gave the
# other ports, so the chip's load stays off the chain's end flop, which may
# also drive functional logic.
proc port_buffer_master {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
        return $master
      }
    }
  }
  utl::error FLW 17 "no buffered output port to take the buffer from"
}

# A buffer at the port, between the port's net and a new net.
proc port_buffer {name label} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [port_buffer_master] $label]
  lassign [pin_centre $name] x y
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$buffer getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$buffer getMaster] getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc chain_start {chain} {
  set name "scan_in\[$chain\]"
  set buffer [port_buffer $name scan_input$chain]
  [$buffer findITerm A] connect [port_net $name]
  set net [odb::dbNet_create [ord::get_db_block] scan_input${chain}_net]
  [$buffer findITerm Y] connect $net
  return $net
}

# The port's net keeps the port's name, as on every other port.
proc chain_end {chain previous} {
  set name "scan_out\[$chain\]"
  release_output $name
  set buffer [port_buffer $name scan_output$chain]
  [$buffer findITerm A] connect $previous
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 19 "the net $name is still in use"
  }
  [$buffer findITerm Y] connect $net
  [[ord::get_db_block] findBTerm $name] connect $net
}

set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set i 0} {$i < [llength $chains]} {incr i} {
  set chain [lindex $chains $i]
  if {[llength $chain] == 0} {
    utl::error FLW 14 "scan chain $i is empty"
  }
  if {$::pins_fixed} {
    set previous [chain_start $i]
  } else {
    set previous [port_net "scan_in\[$i\]"]
  }
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst]
  }
  if {$::pins_fixed} {
    chain_end $i $previous
  } else {
    release_output "scan_out\[$i\]"
    [$block findBTerm "scan_out\[$i\]"] connect $previous
  }

  puts $record "chain $i $domain([lindex $chain 0]) [llength $chain]"
  foreach inst $chain {
    puts $record "  [$inst getName]"
  }
}
close $record

utl::info FLW 15 "scan chains: [llength $flops] flops in [llength $chains] chains, $first_stages synchronizer pairs"
