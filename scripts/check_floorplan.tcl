set failures {}
proc fail {text} {
  lappend ::failures $text
}

# SETTINGS
set settings {}
# A grade's settings file comes after the file that it includes, and its
# values replace those before them.
foreach file $::env(CHECK_CONFIG) {
  set config [open $file]
  foreach line [split [read $config] \n] {
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}
foreach name {DIE_AREA CORE_AREA MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $name]} {
    fail "the flow settings ($::env(CHECK_CONFIG)) set no $name"
  }
}
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  fail "signals may reach [dict get $settings MAX_ROUTING_LAYER], not M7"
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# OUTLINE
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {abs($die_width / $die_height - 4.0) > 0.01} {
  fail [format "die is %.2f by %.2f um, not 4:1" $die_width $die_height]
}
if {[lrange [dict get $settings CORE_AREA] 0 end] ne [list {*}[lmap v [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {format %.2f [um $v]}]]} {
  fail "core [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] differs from CORE_AREA"
}

# UTILIZATION AT THE OUTLINE
# Synthesized cells, taps and macros over the core, within one point of 53%.
set netlist [open $::env(CHECK_NETLIST)]
set synth_area 0.0
foreach line [split [read $netlist] \n] {
  if {[regexp {^\s*([A-Za-z]\w*)\s+\S+\s*\($} $line -> cell]} {
    set master [$db findMaster $cell]
    if {$master ne "NULL"} {
      set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $netlist
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100 * ($synth_area + $tap_area) / ($core_width * $core_height)}]
if {abs($utilization - 53.0) > 1.0} {
  fail [format "utilization at the outline is %.1f%%, not 53%%" $utilization]
}

# MACROS
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      regexp {\[(\d+)\\?\]} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}
set windows [macros_of fakeram_256x64]
set plans [macros_of fakeram7_256x34]
set fifos [macros_of fakeregfile_64x64]
set carriers 16
if {[info exists ::env(CHECK_CARRIERS)]} {
  set carriers $::env(CHECK_CARRIERS)
}
if {[llength $windows] != $carriers || [llength $plans] != 2 || [llength $fifos] != 2} {
  fail "macros: [llength $windows] window buffers, [llength $plans] plan memories, [llength $fifos] FIFO halves"
}

# A pair: west macro MY and east macro R0, pin edges facing a 6 um channel
# under a hard placement blockage.
set blockages [lmap blockage [$block getBlockages] {
  expr {[$blockage isSoft] ? [continue] : [$blockage getBBox]}
}]
proc check_pair {west east} {
  set wbox [$west getBBox]
  set ebox [$east getBBox]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    fail "pair [$west getName], [$east getName] is [$west getOrient], [$east getOrient], not MY, R0"
  }
  set channel [um [expr {[$ebox xMin] - [$wbox xMax]}]]
  if {abs($channel - 6.0) > 0.1 || [$wbox yMin] != [$ebox yMin]} {
    fail [format "pair [$west getName], [$east getName]: channel of %.2f um" $channel]
  }
  set covered 0
  foreach box $::blockages {
    if {[$box xMin] <= [$wbox xMax] && [$box xMax] >= [$ebox xMin] &&
        [$box yMin] <= [$wbox yMin] && [$box yMax] >= [$wbox yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "channel of [$west getName], [$east getName] has no hard placement blockage"
  }
}

set centre [expr {([$core xMin] + [$core xMax]) / 2}]
check_pair {*}$plans
set plan_west [[[lindex $plans 0] getBBox] xMin]
set plan_east [[[lindex $plans 1] getBBox] xMax]
if {abs($plan_west + $plan_east - 2 * $centre) > 2 * $dbu} {
  fail "the plan pair is not centred"
}
for {set c 0} {$c < [llength $windows]} {incr c 2} {
  set west [lindex $windows $c]
  set east [lindex $windows [expr {$c + 1}]]
  check_pair $west $east
  set side [expr {$c < [llength $windows] / 2 ? "west" : "east"}]
  set x [[$west getBBox] xMin]
  if {($side eq "west" && $x >= $centre) || ($side eq "east" && $x < $centre)} {
    fail "carriers $c and [expr {$c + 1}] lie east of the centre"
  }
  if {$c > 0 && $x < [[[lindex $windows [expr {$c - 1}]] getBBox] xMax]} {
    fail "carrier $c lies west of carrier [expr {$c - 1}]"
  }
}
set row_y [[[lindex $windows 0] getBBox] yMin]
foreach inst [concat $windows $plans] {
  if {abs([[$inst getBBox] yMin] - $row_y) > 0.1 * $dbu} {
    fail "[$inst getName] is not in the macro row"
  }
}
foreach inst $fifos {
  if {[$inst getOrient] ne "MY" || [[$inst getBBox] yMin] - [$core yMin] > 0.1 * $dbu ||
      [[$inst getBBox] xMax] > [$core xMin] + round(0.25 * [$core dx])} {
    fail "FIFO macro [$inst getName] is not flush with the south edge at the west end, pins east"
  }
}

# KEEP-OUTS
# No standard cell within the row halo of a macro.
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu) - 1}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu) - 1}]
set macros [concat $windows $plans $fifos]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $halo_x && [$box xMin] < [$mbox xMax] + $halo_x &&
        [$box yMax] > [$mbox yMin] - $halo_y && [$box yMin] < [$mbox yMax] + $halo_y} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies inside the keep-out of [$macro getName]"
      }
    }
  }
}

# PINS BY EDGE
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match VDD* $name] || [string match VSS* $name]} {
    continue
  }
  set side ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[scan $layer M%d number] == 1 && $number > 7} {
        fail "pin $name is on $layer"
      }
      if {[$box yMax] >= [$die yMax]} { set side north }
      if {[$box yMin] <= [$die yMin]} { set side south }
      if {[$box xMin] <= [$die xMin]} { set side west }
      if {[$box xMax] >= [$die xMax]} { set side east }
    }
  }
  set want west
  if {[string match in_* $name]} { set want north }
  if {[string match out_* $name]} { set want south }
  if {$side ne $want} {
    fail "pin $name is on the [expr {$side eq "" ? "no" : $side}] edge, not $want"
  }
}

# SCAN CHAINS
# scan_in[i] reaches scan_out[i] through SI and QN alone (buffers aside),
# chains 0 to 14 hold core_clk flops and chain 15 the dec_clk flops, every
# scan flop is on one chain, and no chain ends on a synchronizer first stage.
proc single_input {inst} {
  regexp {^(BUF|INV|HB|CKINV|CLKBUF)} [[$inst getMaster] getName]
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 80 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set input [$driver findITerm $pin]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# An unused spare flop has its clock on the output of a spare TIELOx1.
proc unused_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match spare_* [$driver getName]] &&
        [string match TIELOx1* [[$driver getMaster] getName]] && [[$iterm getMTerm] getName] eq "L"} {
      return 1
    }
  }
  return 0
}

# Flop inputs and ports that a net reaches through buffers and inverters.
proc reached {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend found [list [[$iterm getMTerm] getName] $inst]
      } elseif {[single_input $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# The flop or port that drives a net, through buffers and inverters.
proc source_of {net} {
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return [list flop $driver]
    }
    if {![single_input $driver]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Unused spare flops stay off the chains. A spare on a real clock is
# counted as a scan flop and must be on a chain.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[unused_spare $inst]} {
      incr spare_flops
      continue
    }
    incr scan_flops
    set domain($inst) [clock_port $inst]
  }
  if {[string match DFF* [[$inst getMaster] getName]]} {
    fail "[$inst getName] is a flop without scan"
  }
}
set first_stages {}
foreach inst [array names domain] {
  lassign [source_of [[$inst findITerm D] getNet]] kind what
  if {($kind eq "port" && [string match *rst_n $what]) ||
      ($kind eq "flop" && $domain($what) ne $domain($inst))} {
    dict set first_stages $inst 1
  }
}

# A chain's ends lie within the scan pin reach of its two pins, by Manhattan
# distance between the pin's centre and the flop's.
set scan_pin_reach 160.0
proc box_centre {box} {
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return ""
  }
  box_centre [[lindex [$bterm getBPins] 0] getBBox]
}

set on_chain 0
for {set chain 0} {$chain < 16} {incr chain} {
  set want [expr {$chain < 15 ? "core_clk" : "dec_clk"}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set members {}
  while 1 {
    set next [lsearch -all -inline -index 0 [reached $net] SI]
    set ports [lsearch -all -inline -index 0 [reached $net] port]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      fail "chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set last [lindex $next 0 1]
    if {![info exists domain($last)]} {
      fail "chain $chain passes through the unused spare [$last getName]"
      break
    }
    if {[info exists visited($last)]} {
      fail "chain $chain loops at [$last getName]"
      break
    }
    set visited($last) 1
    lappend members $last
    incr length
    if {$domain($last) ne $want} {
      fail "chain $chain holds [$last getName] on $domain($last)"
    }
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  incr on_chain $length
  if {[lsearch -exact [lsearch -all -inline -index 0 [reached $net] port] [list port "scan_out\[$chain\]"]] < 0} {
    fail "chain $chain does not end at scan_out\[$chain\]"
  }
  if {$last ne "" && [dict exists $first_stages $last]} {
    fail "chain $chain ends on the synchronizer first stage [$last getName]"
  }

  # Pin to first flop, last flop to pin, and the wire of the whole chain
  # from pin to pin, each hop by Manhattan distance between centres.
  set in_pin [pin_centre "scan_in\[$chain\]"]
  set out_pin [pin_centre "scan_out\[$chain\]"]
  if {$in_pin eq "" || $out_pin eq "" || $length == 0} {
    fail "chain $chain has no placed pin or no flop to measure"
    continue
  }
  set points [list $in_pin {*}[lmap inst $members {box_centre [$inst getBBox]}] $out_pin]
  set wire 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    set wire [expr {$wire + [distance [lindex $points [expr {$i - 1}]] [lindex $points $i]]}]
  }
  set in_reach [distance $in_pin [lindex $points 1]]
  set out_reach [distance [lindex $points end-1] $out_pin]
  if {$in_reach > $scan_pin_reach} {
    fail [format "chain %d starts %.1f um from scan_in\[%d\], beyond %.0f um" $chain $in_reach $chain $scan_pin_reach]
  }
  if {$out_reach > $scan_pin_reach} {
    fail [format "chain %d ends %.1f um from scan_out\[%d\], beyond %.0f um" $chain $out_reach $chain $scan_pin_reach]
  }
  puts [format "chain %2d: %5d flops on %s, pin to first %6.1f um, last to pin %6.1f um, scan wire %6.0f um" \
    $chain $length $want $in_reach $out_reach $wire]
}
if {$on_chain != $scan_flops} {
  set off_chain [lsort [lmap inst [array names domain] {
    expr {[info exists visited($inst)] ? [continue] : [$inst getName]}
  }]]
  fail "[expr {$scan_flops - $on_chain}] of $scan_flops scan flops are on no chain, such as [lindex $off_chain 0]"
}
puts "chain: $spare_flops unused spare flops left out"

# SIGNAL LAYERS
# A routed DEF has no signal wire above M7.
set def [open $::env(CHECK_DEF)]
set in_nets 0
set high 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1 }
  if {[regexp {^END NETS} $line]} { set in_nets 0 }
  if {$in_nets && [regexp {\m(M8|M9)\M} $line]} { incr high }
}
close $def
if {$high > 0} {
  fail "$high signal wire segments lie on M8 or M9"
}

# RESULT
puts [format "utilization at the outline %.1f%%, %d scan flops, %d macros" $utilization $scan_flops [llength $macros]]
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: PASS"
exit 0
