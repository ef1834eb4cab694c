# SCAN ORDER BY THE CLOCK TREE
# The chains are stitched again after the tree, by leaf buffer. A hop between
# two leaves carries the derate of every buffer below their common ancestor,
# and such hops took all of release 3.1's scan hold buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_inst {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# Clock drivers from a flop's leaf up to the port, nearest first.
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
      break
    }
    lappend path [$driver getName]
    set input NULL
    foreach pin {A CLK} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Flop or port behind a net, through buffers and inverters alone.
proc source_flop {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[is_scan_flop $driver]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# The scan flop that a net reaches at its SI pin, through buffers and the
# inverter pairs that repair puts on a hop, or "end" where it reaches the
# scan_out buffer; an error where it reaches neither.
proc next_in_chain {net chain} {
  set found {}
  set end 0
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[$load getName] eq "scan_output$chain"} {
        set end 1
      } elseif {[is_scan_flop $load]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $load
        }
      } elseif {[regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] + $end > 1} {
    utl::error FLW 74 "chain $chain forks after [[lindex $found 0] getName]"
  }
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  if {!$end} {
    utl::error FLW 75 "chain $chain stops at net [$net getName] before its scan_out buffer"
  }
  return end
}

# A chain as stitched: from the buffer of scan_in[i] along the SI pins.
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set buffer [$block findInst scan_input$chain]
  if {$buffer eq "NULL" || [$block findInst scan_output$chain] eq "NULL"} {
    utl::error FLW 70 "no scan port buffers for chain $chain"
  }
  set flops {}
  set seen {}
  set net [[$buffer findITerm Y] getNet]
  while {[set next [next_in_chain $net $chain]] ne "end"} {
    if {[dict exists $seen [$next getName]]} {
      utl::error FLW 71 "chain $chain loops at [$next getName]"
    }
    dict set seen [$next getName] 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# Flop counts of the chains as stitched (scan_chains.txt).
proc stitched_counts {} {
  set counts {}
  set file [open $::env(RESULTS_DIR)/scan_chains.txt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) \S+ (\d+)$} $line -> chain count]} {
      dict set counts $chain $count
    }
  }
  close $file
  return $counts
}

proc scan_hop_wire {flops} {
  set total 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set total [expr {$total + [distance [centre [lindex $flops [expr {$i - 1}]]] [centre [lindex $flops $i]]]}]
  }
  return $total
}

proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Units of a chain: a flop, and with it each flop whose D its output feeds
# straight, so that a synchronizer's second stage follows its first.
proc chain_units {flops} {
  set units {}
  for {set i 0} {$i < [llength $flops]} {incr i} {
    set unit [list [lindex $flops $i]]
    while {$i + 1 < [llength $flops]} {
      set next [lindex $flops [expr {$i + 1}]]
      if {[source_flop [[$next findITerm D] getNet]] ne [lindex $unit end]} {
        break
      }
      lappend unit $next
      incr i
    }
    lappend units $unit
  }
  return $units
}

# Index of the unit nearest a point, by its first flop, or by its last
# flop with "last", where a chain ends.
proc nearest_unit {units point {end first}} {
  set best 0
  set near -1
  for {set i 0} {$i < [llength $units]} {incr i} {
    set d [distance $point [centre [lindex $units $i [expr {$end eq "last" ? "end" : 0}]]]]
    if {$near < 0 || $d < $near} {
      set best $i
      set near $d
    }
  }
  return $best
}

# Order of one chain's units between its two end units: the chain takes its
# leaves in a serpentine of their mean centres, east along the lower half of
# the band and back west along the upper half (or the reverse, whichever
# puts the turns nearer the two end units), and within a leaf one unit
# after another, each the nearest to the last. The serpentine keeps every
# hop between neighbouring leaves short: a long hop loads the launch flop's
# output, which is also a functional net.
proc order_chain {first units last path_of} {

  # Leaves and their mean centres.
  set leaves {}
  foreach unit $units {
    dict lappend leaves [lindex [dict get $path_of [lindex $unit 0]] 0] $unit
  }
  set entries {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach unit $members {
      lassign [centre [lindex $unit 0]] ux uy
      set x [expr {$x + $ux}]
      set y [expr {$y + $uy}]
    }
    lappend entries [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $leaf]
  }
  set entries [lsort -integer -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set lower [lsort -integer -index 0 [lrange $entries 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 0 [lrange $entries $half end]]
  set lower_back [lsort -integer -decreasing -index 0 $lower]
  set upper_back [lsort -integer -index 0 $upper]
  set start [centre [lindex $first end]]
  set finish [centre [lindex $last 0]]
  set best {}
  set best_cost -1
  foreach candidate [list [concat $lower $upper] [concat $upper_back $lower_back]] {
    if {[llength $candidate] == 0} {
      set best {}
      break
    }
    set head [lrange [lindex $candidate 0] 0 1]
    set tail [lrange [lindex $candidate end] 0 1]
    set cost [expr {[distance $start $head] + [distance $tail $finish]}]
    if {$best_cost < 0 || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }

  set order [list $first]
  set here $start
  foreach entry $best {
    set members [dict get $leaves [lindex $entry 2]]
    while {[llength $members] > 0} {
      set pick [nearest_unit $members $here]
      set unit [lindex $members $pick]
      lappend order $unit
      set here [centre [lindex $unit end]]
      set members [lreplace $members $pick $pick]
    }
  }
  lappend order $last
  concat {*}$order
}

# Stitches a chain in the given order: each SI pin moves to the output net
# of the flop before it, and buffers and inverters left without a load go.
proc stitch_chain {chain ordered} {
  set block [ord::get_db_block]
  set previous [[[$block findInst scan_input$chain] findITerm Y] getNet]
  set dropped {}
  foreach inst $ordered {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne $previous} {
      $si disconnect
      $si connect $previous
      lappend dropped $old
    }
    set previous [[$inst findITerm QN] getNet]
  }
  set port_buffer [[$block findInst scan_output$chain] findITerm A]
  if {[$port_buffer getNet] ne $previous} {
    lappend dropped [$port_buffer getNet]
    $port_buffer disconnect
    $port_buffer connect $previous
  }
  set removed 0
  while {[llength $dropped] > 0} {
    set dropped [lassign $dropped net]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] > 0} {
      continue
    }
    set driver [driver_inst $net]
    if {$driver ne "NULL" && [regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]] &&
        ![string match scan_* [$driver getName]]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      lappend dropped $input
      incr removed
    }
  }
  return $removed
}

proc hops_between_leaves {flops path_of} {
  set count 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[lindex [dict get $path_of [lindex $flops [expr {$i - 1}]]] 0] ne
        [lindex [dict get $path_of [lindex $flops $i]] 0]} {
      incr count
    }
  }
  return $count
}

# CHAINS AS STITCHED
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set core_chains [expr {$chains - 1}]
set stitched [stitched_counts]
set path_of {}
set core_units {}
set dec_units {}
set total_before 0
set leaves_before 0
set flop_count 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [chain_flops $chain]
  if {![dict exists $stitched $chain] || [llength $flops] != [dict get $stitched $chain]} {
    utl::error FLW 72 "chain $chain has [llength $flops] flops, not as stitched"
  }
  incr flop_count [llength $flops]
  foreach inst $flops {
    dict set path_of $inst [clock_path $inst]
  }
  set total_before [expr {$total_before + [scan_hop_wire $flops]}]
  incr leaves_before [hops_between_leaves $flops $path_of]
  if {$chain < $core_chains} {
    lappend core_units {*}[chain_units $flops]
  } else {
    lappend dec_units {*}[chain_units $flops]
  }
}

# CORE CHAINS BY LEAVES
# Leaves go to chains whole: sorted by the height of their units' mean
# centre and cut into bands of even flop counts at leaf boundaries, each
# band to the chain whose pins' mean height is next in order.
set leaf_units {}
foreach unit $core_units {
  dict lappend leaf_units [lindex [dict get $path_of [lindex $unit 0]] 0] $unit
}
set leaf_list {}
dict for {leaf units} $leaf_units {
  set sum 0
  set size 0
  foreach unit $units {
    set sum [expr {$sum + [lindex [centre [lindex $unit 0]] 1]}]
    incr size [llength $unit]
  }
  lappend leaf_list [list $leaf [expr {double($sum) / [llength $units]}] $size]
}
set leaf_list [lsort -real -index 1 $leaf_list]
set core_flops 0
foreach entry $leaf_list {
  incr core_flops [lindex $entry 2]
}
set chain_order {}
for {set i 0} {$i < $core_chains} {incr i} {
  set height [expr {([lindex [pin_centre "scan_in\[$i\]"] 1] + [lindex [pin_centre "scan_out\[$i\]"] 1]) / 2}]
  lappend chain_order [list $i $height]
}
set chain_order [lsort -real -index 1 $chain_order]
set bands [lrepeat $core_chains {}]
set band 0
set counted 0
foreach entry $leaf_list {
  lassign $entry leaf height size
  # A leaf goes to the next band once the band's share is nearer without it.
  set share [expr {double($core_flops) * ($band + 1) / $core_chains}]
  if {$band < $core_chains - 1 && $counted + $size / 2.0 > $share} {
    incr band
  }
  lset bands $band [concat [lindex $bands $band] [dict get $leaf_units $leaf]]
  incr counted $size
}

# CHAIN ENDS
# Each chain starts at its unit whose first flop is nearest scan_in[i] and
# ends at the one whose last flop is nearest scan_out[i]. Where that lies
# beyond the reach, 10 um inside the floorplan check's bound of 160 um, the
# chain takes the nearest unit of its domain that no chain has taken as an
# end yet from the chain that holds it.
set units_of {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  dict set units_of $chain [lindex $bands [lsearch -exact [lmap entry $chain_order {lindex $entry 0}] $chain]]
}
dict set units_of $core_chains $dec_units
set reach [expr {150.0 * $dbu}]
set ends {}
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach pin [list "scan_in\[$chain\]" "scan_out\[$chain\]"] end {first last} {
    set point [pin_centre $pin]
    set own [dict get $units_of $chain]
    set index [nearest_unit $own $point $end]
    set near [distance $point [centre [lindex $own $index [expr {$end eq "last" ? "end" : 0}]]]]
    if {$near > $reach} {
      set best ""
      dict for {other list} $units_of {
        if {$other == $chain || ($other == $core_chains) != ($chain == $core_chains) || [llength $list] < 3} {
          continue
        }
        set candidate [nearest_unit $list $point $end]
        set distance [distance $point [centre [lindex $list $candidate [expr {$end eq "last" ? "end" : 0}]]]]
        if {$distance < $near} {
          set best [list $other $candidate]
          set near $distance
        }
      }
      if {$best ne ""} {
        lassign $best other candidate
        set list [dict get $units_of $other]
        lappend own [lindex $list $candidate]
        dict set units_of $other [lreplace $list $candidate $candidate]
        set index [expr {[llength $own] - 1}]
        utl::info FLW 77 [format "chain %d takes its end at %s from chain %d, %.1f um from the pin" \
                            $chain $pin $other [expr {double($near) / $dbu}]]
      }
    }
    dict lappend ends $chain [lindex $own $index]
    dict set units_of $chain [lreplace $own $index $index]
  }
}

# ORDER AND STITCH
set record [open $::env(RESULTS_DIR)/scan_chains_ordered.txt w]
set total_after 0
set leaves_after 0
set removed 0
set placed_count 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set units [dict get $units_of $chain]
  if {[llength $units] < 1} {
    utl::error FLW 73 "chain $chain gets no units between its ends"
  }
  lassign [dict get $ends $chain] first last
  set ordered [order_chain $first $units $last $path_of]
  incr placed_count [llength $ordered]
  incr removed [stitch_chain $chain $ordered]
  set wire [scan_hop_wire $ordered]
  set total_after [expr {$total_after + $wire}]
  set between [hops_between_leaves $ordered $path_of]
  incr leaves_after $between
  puts [format "scan order: chain %d, %d flops, %d hops between leaves, hop span %.0f um" \
          $chain [llength $ordered] $between [expr {double($wire) / $dbu}]]
  puts $record "chain $chain [llength $ordered]"
  foreach inst $ordered {
    puts $record "  [$inst getName]"
  }
}
close $record
if {$placed_count != $flop_count} {
  utl::error FLW 76 "$placed_count of $flop_count scan flops are on the new chains"
}
puts [format "scan order: %d flops, hops between leaves %d to %d, hop span %.0f to %.0f um, %d buffers and inverters removed" \
        $flop_count $leaves_before $leaves_after [expr {double($total_before) / $dbu}] \
        [expr {double($total_after) / $dbu}] $removed]
