# SCAN CHAINS
# Chains are stitched by location after the first global placement: 15 on
# core_clk and the last on dec_clk. Each runs east along the south half of
# its band and back west along the north half, so both ends lie near the west
# edge, where place_pins then puts scan_in[i] and scan_out[i].
set block [ord::get_db_block]
set core_chains 15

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
proc band_order {band} {
  set band [lsort -integer -index 1 $band]
  set half [expr {[llength $band] / 2}]
  set south [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
  set north [lsort -integer -decreasing -index 0 [lrange $band $half end]]
  set order {}
  foreach entry [concat $south $north] {
    lappend order {*}[lindex $entry 2]
  }
  return $order
}

set core_units [lsort -integer -index 1 [dict get $units core_clk]]
set per_chain [expr {double([llength $core_units]) / $core_chains}]
set chains {}
for {set i 0} {$i < $core_chains} {incr i} {
  set first [expr {round($i * $per_chain)}]
  set last [expr {round(($i + 1) * $per_chain) - 1}]
  lappend chains [band_order [lrange $core_units $first $last]]
}
lappend chains [band_order [dict get $units dec_clk]]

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

set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set i 0} {$i < [llength $chains]} {incr i} {
  set chain [lindex $chains $i]
  if {[llength $chain] == 0} {
    utl::error FLW 14 "scan chain $i is empty"
  }
  set previous [port_net "scan_in\[$i\]"]
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst]
  }
  release_output "scan_out\[$i\]"
  [$block findBTerm "scan_out\[$i\]"] connect $previous

  puts $record "chain $i $domain([lindex $chain 0]) [llength $chain]"
  foreach inst $chain {
    puts $record "  [$inst getName]"
  }
}
close $record

utl::info FLW 15 "scan chains: [llength $flops] flops in [llength $chains] chains, $first_stages synchronizer pairs"
