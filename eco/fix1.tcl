# LIBRARIES AND RELEASED DATABASE
set_thread_count $::env(FIX_THREADS)
define_corners slow fast
foreach lib $::env(LAYOUT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LAYOUT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(FIX_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(FIX_SDC)
set_propagated_clock [all_clocks]

set kit $::env(FIX_KIT)
source $kit/setRC.tcl
set_extraction_rules_file $kit/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules

source $::env(FIX_REACH)

proc um {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc worst_slack {pin kind corner} {
  set path [lindex [find_timing_paths -through $pin -path_delay $kind -corner $corner] 0]
  if {$path eq ""} {
    error "no $kind path through [get_full_name $pin] at the $corner corner"
  }
  return [format %.1f [get_property $path slack]]
}

proc sta_pin {inst pin} {
  return [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "name == $pin"]
}

proc find_register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName] -> index] && [[$inst getMaster] isSequential]} {
      lappend found $index $inst
    }
  }
  return $found
}

# HIT AND THRESHOLD REGISTERS
# Found by the RTL's register names, which synthesis keeps.
set hits [find_register {^u_correlator\.out_hit()\$}]
if {[llength $hits] != 2} {
  error "expected one hit register, found [expr {[llength $hits] / 2}]"
}
set hit_reg [lindex $hits 1]
set thresholds [dict create]
foreach {bit inst} [find_register {^u_config\.threshold\\?\[(\d+)\\?\]\$}] {
  dict set thresholds $bit $inst
}
if {[lsort -integer [dict keys $thresholds]] ne {0 1 2 3 4}} {
  error "threshold register bits found: [lsort -integer [dict keys $thresholds]]"
}

set hit_net [[$hit_reg findITerm D] getNet]
set hit_driver [$hit_net getFirstOutput]
if {$hit_driver eq "NULL" || [llength [$hit_net getITerms]] != 2} {
  error "the hit register's D net [$hit_net getName] is not a single driver and load"
}
set driver_inst [$hit_driver getInst]
puts "FIX hit register [$hit_reg getName] ([[$hit_reg getMaster] getName]) at [um [lindex [centre $hit_reg] 0]] [um [lindex [centre $hit_reg] 1]] um"
puts "FIX hit driver [$driver_inst getName]/[[$hit_driver getMTerm] getName] ([[$driver_inst getMaster] getName]) on net [$hit_net getName]"

# THRESHOLD POLARITY
# The scan flops have only QN, so a register may hold its bit inverted. With
# the core reset asserted every threshold D input is at its reset value 0,
# which tells what QN carries.
set reset_reg [lindex [find_register {^u_core_reset\.stage2()\$}] 1]
if {$reset_reg eq ""} {
  error "no core reset synchronizer stage found"
}
set reset_pin [sta_pin $reset_reg QN]
set asserted {}
foreach level {0 1} {
  set_case_analysis $level $reset_pin
  set values {}
  foreach bit {0 1 2 3 4} {
    lappend values [sta::pin_sim_logic_value [sta_pin [dict get $thresholds $bit] D]]
  }
  unset_case_analysis $reset_pin
  puts "FIX reset stage QN at $level: threshold D inputs $values"
  if {[lsearch -not -exact $values [lindex $values 0]] < 0 && [lindex $values 0] in {0 1}} {
    lappend asserted $level [lindex $values 0]
  }
}
if {[llength $asserted] != 2} {
  error "the threshold registers' reset value could not be found ($asserted)"
}
set stored_at_reset [lindex $asserted 1]
set threshold_nets {}
foreach bit {0 1 2 3 4} {
  lappend threshold_nets [[[dict get $thresholds $bit] findITerm QN] getNet]
}

# A register that stores 0 at reset holds the bit itself, so its QN carries
# the bit inverted.
set qn_true $stored_at_reset
puts "FIX threshold registers store [expr {$qn_true ? {~threshold} : {threshold}}], so QN carries [expr {$qn_true ? {threshold} : {~threshold}}]"

# SLACK BEFORE
set hit_d [sta_pin $hit_reg D]
set setup_before [worst_slack $hit_d max slow]
set hold_before [worst_slack $hit_d min fast]
puts "FIX hit register D before: setup $setup_before ps at SS, hold $hold_before ps at FF"
set later {}
foreach pin [get_fanout -from [sta_pin $hit_reg QN] -endpoints_only] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend later [get_full_name $pin] [worst_slack $pin max slow]
  }
}
puts "FIX registers that take the hit bit next, setup at SS: [expr {$later eq {} ? {none} : $later}]"
puts "FIX the hit bit's next endpoints: [lmap pin [get_fanout -from [sta_pin $hit_reg QN] -endpoints_only] {get_full_name $pin}]"

# The hit bit goes from this register straight into the FIFO macros, so the
# term can only stand in front of it. Whether the group's wire fits is read
# from the timing at global route, ahead of detailed routing.

# GATES
# QN = t: c = NAND2(NOR2(t0, t1), NOR2(t2, t3)), nonzero = OR2(c, t4).
# QN = ~t: m = NOR2(NAND2(n0, n1), NAND2(n2, n3)), nonzero = AOI21(m, n4, 0).
if {$qn_true} {
  set gates {
    nor2_0  {A t0 B t1}             low01
    nor2_1  {A t2 B t3}             low23
    nand2_0 {A low01 B low23}       any0123
    or2     {A any0123 B t4}        nonzero
    and2    {A hit B nonzero}       hit_d
  }
} else {
  set gates {
    nand2_0 {A t0 B t1}             any01
    nand2_1 {A t2 B t3}             any23
    nor2_0  {A any01 B any23}       zero0123
    aoi21   {A1 zero0123 A2 t4}     nonzero
    and2    {A hit B nonzero}       hit_d
  }
}

# GROUP
# Complete groups only: every gate of the fix on the group's tie net, its
# output open.
set group_table {}
set handle [open $::env(FIX_GROUPS)]
gets $handle header
set columns [split $header ,]
while {[gets $handle line] >= 0} {
  set row [dict create]
  foreach column $columns value [split $line ,] {
    dict set row $column $value
  }
  lappend group_table $row
}
close $handle

set terminals [list driver [centre $driver_inst] register [centre $hit_reg]]
foreach bit {0 1 2 3 4} {
  lappend terminals threshold$bit [centre [dict get $thresholds $bit]]
}
set reach [expr {round($spare_reach_um * $dbu)}]
set candidates {}
foreach row $group_table {
  set group [dict get $row group]
  set tie [$block findNet ${group}_low_gates]
  set complete [expr {$tie ne "NULL"}]
  set cells {}
  foreach {role pins output} $gates {
    set inst [$block findInst ${group}_$role]
    if {$inst eq "NULL"} {
      set complete 0
      break
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
        set complete 0
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set complete 0
      }
    }
    lappend cells $role $inst
  }
  if {!$complete} {
    continue
  }
  set place [list [expr {round([dict get $row x_um] * $dbu)}] [expr {round([dict get $row y_um] * $dbu)}]]
  set wire 0
  set far 0
  foreach {name point} $terminals {
    set length [distance $place $point]
    incr wire $length
    if {$name in {driver register} && $length > $far} {
      set far $length
    }
  }
  if {$far <= $reach} {
    lappend candidates [list $wire $far $group $cells]
  }
}
if {$candidates eq ""} {
  error "no complete spare group within $spare_reach_um um of the hit register and its driver"
}
set candidates [lsort -integer -index 0 $candidates]
puts "FIX nearest complete groups (added wire estimate, farthest hit net end):"
foreach candidate [lrange $candidates 0 4] {
  lassign $candidate wire far group
  puts [format "FIX   %-10s %6s um %6s um" $group [um $wire] [um $far]]
}
lassign [lindex $candidates 0] wire far group cells
puts "FIX group $group: [um $far] um from the hit path's farther end, reach $spare_reach_um um"

# WIRES BEFORE
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [wire_signature $net]
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REWIRE
global_route -start_incremental

set tie [$block findNet ${group}_low_gates]
set changed [dict create [$tie getName] $tie [$hit_net getName] $hit_net]
set design_nets [dict create hit $hit_net]
foreach bit {0 1 2 3 4} net $threshold_nets {
  dict set design_nets t$bit $net
  dict set changed [$net getName] $net
}
$tie setDoNotTouch 0
foreach {role pins output} $gates {
  set inst [dict get $cells $role]
  $inst setDoNotTouch 0
}
[$hit_reg findITerm D] disconnect
foreach {role pins output} $gates {
  set inst [dict get $cells $role]
  if {$output eq "hit_d"} {
    set net [odb::dbNet_create $block fix1_hit_d]
    [$hit_reg findITerm D] connect $net
  } else {
    set net [odb::dbNet_create $block fix1_$output]
  }
  dict set design_nets $output $net
  dict set changed [$net getName] $net
  [$inst findITerm Y] connect $net
}
set used {}
foreach {role pins output} $gates {
  set inst [dict get $cells $role]
  foreach {pin source} $pins {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [dict get $design_nets $source]
  }
  $inst setDoNotTouch 1
  lappend used $inst
  puts "FIX [$inst getName] ([[$inst getMaster] getName]): [join [lmap {pin source} $pins {format %s=%s $pin [[dict get $design_nets $source] getName]}] {, }] -> [[dict get $design_nets $output] getName]"
}
$tie setDoNotTouch 1

set length_before [dict create]
foreach net [dict values $changed] {
  set wire [$net getWire]
  dict set length_before [$net getName] 0
  if {$wire ne "NULL"} {
    dict set length_before [$net getName] [$wire getLength]
    odb::dbWire_destroy $wire
  }
}
puts "FIX nets whose pins changed: [dict size $changed] ([join [lsort [dict keys $changed]] {, }])"

# ROUTE
set_routing_layers -signal $::env(FIX_MIN_LAYER)-$::env(FIX_MAX_LAYER)
global_route -end_incremental
estimate_parasitics -global_routing
set setup_routed [worst_slack $hit_d max slow]
puts "FIX hit register D at global route: setup $setup_routed ps at SS, hold [worst_slack $hit_d min fast] ps at FF"
if {$setup_routed < 0} {
  error "group $group leaves the hit path $setup_routed ps at SS: no metal-only fix fits"
}

detailed_route -output_drc $::env(FIX_OUT)/route_drc.rpt -bottom_routing_layer $::env(FIX_MIN_LAYER) \
  -top_routing_layer $::env(FIX_MAX_LAYER) -droute_end_iter 64 -verbose 1
source $::env(FIX_ROUTE_FINISH)
global_connect

# CELLS AND WIRES AFTER
set cell_changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    puts "FIX cell changed: $name $now"
    incr cell_changes
  }
}
if {$cell_changes > 0 || [llength [$block getInsts]] != [dict size $cells_before]} {
  error "the fix changed $cell_changes cells"
}
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $changed $name]} {
    continue
  }
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [wire_signature $net]} {
    lappend rerouted $name
  }
}
puts "FIX other nets rerouted: [llength $rerouted] [lrange $rerouted 0 19]"

# TIMING AFTER
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
set setup_after [worst_slack $hit_d max slow]
set hold_after [worst_slack $hit_d min fast]
puts "FIX hit register D after: setup $setup_after ps at SS, hold $hold_after ps at FF (before $setup_before, $hold_before)"
if {$setup_after < 0 || $hold_after < 0} {
  error "the routed fix misses timing at the hit register"
}
report_checks -through $hit_d -path_delay max -corner slow -fields {cap slew} -digits 1
report_checks -through $hit_d -path_delay min -corner fast -digits 1
set added 0
foreach name [lsort [dict keys $changed]] {
  set wire [[dict get $changed $name] getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  set layers {}
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $layers} {
        lappend layers [$layer getName]
      }
    }
  }
  incr added [expr {$length - [dict get $length_before $name]}]
  puts [format "FIX wire %-22s %6s um before, %6s um after, on %s" $name [um [dict get $length_before $name]] \
    [um $length] [join [lsort $layers] {, }]]
}
puts "FIX wire added: [um $added] um"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# OUTPUTS
set handle [open $::env(FIX_OUT)/used_spares.txt w]
puts $handle "# spare cells used by the threshold fix, written by eco/fix1.tcl"
foreach inst $used {
  puts $handle "[$inst getName] [[$inst getMaster] getName]"
}
close $handle
write_db $::env(FIX_OUT)/str_bank_fix1.odb
write_def $::env(FIX_OUT)/str_bank_fix1.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FIX_OUT)/str_bank_fix1.v
