set failures {}
proc fail {text} {
  lappend ::failures $text
}

proc finish {} {
  foreach failure $::failures {
    puts "FAIL $failure"
  }
  set title [string trim "clock tree check $::corner"]
  if {[llength $::failures] > 0} {
    puts "$title: [llength $::failures] failures"
    exit 1
  }
  puts "$title: PASS"
  exit 0
}

# INPUTS
set corner ""
foreach name {CLOCK_CORNER CLOCK_OUT CLOCK_LEFS CLOCK_LIBS CLOCK_DEF CLOCK_RULES CLOCK_SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
if {[llength $failures] > 0} {
  finish
}
set corner $::env(CLOCK_CORNER)
set out_dir $::env(CLOCK_OUT)
file mkdir $out_dir
set inputs [concat $::env(CLOCK_LEFS) $::env(CLOCK_LIBS) \
              [list $::env(CLOCK_DEF) $::env(CLOCK_RULES) $::env(CLOCK_SDC)]]
foreach path $inputs {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
}
if {[llength $failures] > 0} {
  finish
}

# Bounds in ps, each off unless its variable is set.
set bounds {}
foreach name {CLOCK_MAX_PORT_SKEW CLOCK_MAX_SLEW CLOCK_SRAM_LEAD_MIN CLOCK_SRAM_LEAD_MAX} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    if {![string is double -strict $::env($name)]} {
      fail "$name is '$::env($name)', not a number of ps"
    }
    dict set bounds $name $::env($name)
  }
}

# DESIGN AT ONE CORNER
# Only this corner's Liberty is loaded, because with both loaded the fast
# corner is timed with slow cell delays.
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)

# PARASITICS
# Where extraction fails, the tree is still walked, so that its faults are
# listed too, but no figure is given.
set spef $out_dir/clock_tree_$corner.spef
file delete $spef
define_process_corner -ext_model_index 0 X
set extracted 0
if {[catch {extract_parasitics -ext_model_file $::env(CLOCK_RULES)} message]} {
  fail "extraction failed ($message)"
} else {
  write_spef $spef
  if {![file isfile $spef] || [file size $spef] == 0} {
    fail "extraction wrote no SPEF ($spef)"
  } else {
    read_spef $spef
    set extracted 1
  }
}

# CONSTRAINTS
# The functional SDC as sign-off reads it behind the tree, so the port
# delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

with_output_to_variable text {report_units}
if {![regexp -line {^\s*time\s+1ps\s*$} $text]} {
  fail "time unit is not 1ps: [string trim [lindex [regexp -inline -line {^\s*time.*$} $text] 0]]"
  finish
}

# MACROS
# Instances of a BLOCK master, with the pins that Liberty marks as clocks.
set block_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}
set macros {}
foreach master $block_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    lappend macros $cell
  }
}
set macro_clock_pins {}
foreach cell $macros {
  set pins [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 1"]
  if {[llength $pins] == 0} {
    fail "macro [get_full_name $cell] has no clock pin"
  }
  foreach pin $pins {
    dict set macro_clock_pins [get_full_name $pin] $pin
  }
}
puts "[llength $macros] macros with [dict size $macro_clock_pins] clock pins"

# ARRIVAL AND SLEW
# An arrival is taken midway between early and late, where the 5% derates
# cancel, and counted from the clock port.
proc midway {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      return ""
    }
  }
  expr {($early + $late) / 2.0}
}

proc slew_at {pin} {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || abs($slew) > 1e6} {
    return ""
  }
  return $slew
}

# TREE WALK
# From a sink up to the clock port, through buffers, inverters and clock
# gates. Each net is walked once and keeps the count of buffers and
# inverters above it and the port it comes from.
set net_walk {}
set clock_drivers {}
proc walk_up {net} {
  set name [get_full_name $net]
  if {[dict exists $::net_walk $name]} {
    return [dict get $::net_walk $name]
  }
  set ports [get_ports -quiet -of_objects $net]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $ports] == 1 && [llength $drivers] == 0} {
    dict set ::clock_drivers [get_full_name $ports] 1
    set result [list 0 [get_full_name $ports]]
  } elseif {[llength $drivers] != 1 || [llength $ports] != 0} {
    set result [list -1 "net $name has [llength $drivers] cell drivers and [llength $ports] ports"]
  } else {
    dict set ::clock_drivers [get_full_name $drivers] 1
    set cell [get_cells -of_objects $drivers]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[get_property $cell is_clock_gate]} {
      set above [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 1"]]
      set step 0
    } elseif {[llength $inputs] == 1} {
      set above [get_nets -quiet -of_objects $inputs]
      set step 1
    } else {
      set above {}
    }
    if {[llength $above] != 1} {
      set result [list -1 "the clock passes [get_full_name $cell] ([get_property $cell ref_name]), which the walk cannot follow"]
    } else {
      lassign [walk_up $above] levels source
      set result [list [expr {$levels < 0 ? -1 : $levels + $step}] $source]
    }
  }
  dict set ::net_walk $name $result
  return $result
}

# PORT REGISTERS
# Capture flops of the input stream and launch flops of the output stream.
set port_groups {in {} out {}}
set stream_inputs [get_ports -quiet {in_valid in_data*}]
if {[llength $stream_inputs] > 0} {
  foreach pin [get_fanout -from $stream_inputs -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      set cell [get_cells -of_objects $pin]
      foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
        dict set port_groups in [get_full_name $clock_pin] 1
      }
    }
  }
}
set stream_outputs [get_ports -quiet {out_valid out_data*}]
if {[llength $stream_outputs] > 0} {
  foreach pin [get_fanin -to $stream_outputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock] == 1} {
      dict set port_groups out [get_full_name $pin] 1
    }
  }
}
foreach group {in out} {
  if {[dict size [dict get $port_groups $group]] == 0} {
    fail "no register on the ${group}_valid and ${group}_data ports"
  }
}

# FIGURES
set figures {}
proc figure {clock name value {format %.1f}} {
  if {!$::extracted} {
    return
  }
  set key "clock_${clock}_${::corner}_$name"
  set text [format $format $value]
  dict set ::figures $key $text
  puts "FIGURE $key $text"
}

proc check_bound {key value limit relation} {
  if {$::extracted && [dict exists $::bounds $limit]} {
    set bound [dict get $::bounds $limit]
    if {$relation eq "max" && $value > $bound} {
      fail [format "%s is %.1f ps, above the bound of %s ps (%s)" $key $value $bound $limit]
    }
    if {$relation eq "min" && $value < $bound} {
      fail [format "%s is %.1f ps, below the bound of %s ps (%s)" $key $value $bound $limit]
    }
  }
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# EACH CLOCK
set clocked {}
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  fail "the SDC creates no clock"
}
foreach clock $clocks {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    fail "clock $name has [llength $sources] sources, not one port"
    continue
  }
  set source [get_full_name $sources]
  set origin [midway $sources]
  if {$origin eq ""} {
    fail "clock $name has no arrival at $source"
    continue
  }

  # Sinks
  set registers {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set pin_name [get_full_name $pin]
    if {![dict exists $macro_clock_pins $pin_name]} {
      dict set clocked $pin_name 1
      dict set registers $pin_name $pin
    }
  }
  set srams {}
  dict for {pin_name pin} $macro_clock_pins {
    if {$name in [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
      dict set clocked $pin_name 1
      dict set srams $pin_name $pin
    }
  }
  foreach pin [all_registers -clock_pins -fall_clock $clock] {
    fail "[get_full_name $pin] is clocked by the falling edge of $name, which this check does not measure"
  }
  if {[dict size $registers] == 0} {
    fail "clock $name has no register sinks"
    continue
  }
  puts "clock $name: [dict size $registers] registers and [dict size $srams] macro clock pins"

  # Arrivals, slews and the tree above each sink
  # Faults of many sinks are counted under one line each.
  set arrival {}
  set worst_slew 0.0
  set depths {}
  set faults {}
  foreach pin_name [concat [dict keys $registers] [dict keys $srams]] {
    set pin [expr {[dict exists $registers $pin_name] ? [dict get $registers $pin_name] : [dict get $srams $pin_name]}]
    set time [midway $pin]
    set slew [slew_at $pin]
    if {$time eq "" || $slew eq ""} {
      dict lappend faults "have no propagated arrival of $name" $pin_name
      continue
    }
    dict set arrival $pin_name [expr {$time - $origin}]
    set worst_slew [expr {max($worst_slew, $slew)}]

    lassign [walk_up [get_nets -of_objects $pin]] levels reached
    if {$levels < 0} {
      dict lappend faults "lie below a fault: $reached" $pin_name
    } elseif {$reached ne $source} {
      dict lappend faults "are clocked from $reached, not from $source" $pin_name
    } elseif {$levels == 0} {
      dict lappend faults "of $name hang on the port net without a buffer (the tree is not built)" $pin_name
    } else {
      lappend depths $levels
    }
  }
  dict for {fault pin_names} $faults {
    fail "[llength $pin_names] sinks $fault, such as [lindex $pin_names 0]"
  }
  set register_times [lmap pin_name [dict keys $registers] {
    expr {[dict exists $arrival $pin_name] ? [dict get $arrival $pin_name] : [continue]}
  }]
  if {[llength $register_times] == 0} {
    continue
  }

  # Insertion delay
  figure $name registers [dict size $registers] %d
  figure $name insertion_min_ps [tcl::mathfunc::min {*}$register_times]
  figure $name insertion_max_ps [tcl::mathfunc::max {*}$register_times]
  if {[llength $depths] > 0} {
    figure $name buffer_levels_min [tcl::mathfunc::min {*}$depths] %d
    figure $name buffer_levels_max [tcl::mathfunc::max {*}$depths] %d
  }

  # Port register skew
  foreach group {in out} {
    set times {}
    foreach pin_name [dict keys [dict get $port_groups $group]] {
      if {[dict exists $arrival $pin_name]} {
        lappend times [dict get $arrival $pin_name]
      }
    }
    if {[llength $times] == 0} {
      continue
    }
    figure $name port_${group}_registers [llength $times] %d
    figure $name port_${group}_skew_ps [spread $times]
    figure $name port_${group}_mean_ps [mean $times]
    check_bound "clock_${name}_${corner}_port_${group}_skew_ps" [spread $times] CLOCK_MAX_PORT_SKEW max
  }

  # SRAM clock pins
  # Each macro clock pin against the registers of this clock that launch into
  # the macro or capture from it. The lead is positive where the macro clock
  # arrives before their mean.
  set leads {}
  set sram_times {}
  foreach pin_name [dict keys $srams] {
    if {![dict exists $arrival $pin_name]} {
      continue
    }
    set pin [dict get $srams $pin_name]
    set cell [get_cells -of_objects $pin]
    set partners {}
    set data_inputs [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 0"]
    foreach start [get_fanin -to $data_inputs -startpoints_only -flat] {
      if {[dict exists $registers [get_full_name $start]]} {
        dict set partners [get_full_name $start] 1
      }
    }
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
      foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"] {
        if {[dict exists $registers [get_full_name $clock_pin]]} {
          dict set partners [get_full_name $clock_pin] 1
        }
      }
    }
    set partner_times [lmap partner [dict keys $partners] {
      expr {[dict exists $arrival $partner] ? [dict get $arrival $partner] : [continue]}
    }]
    if {[llength $partner_times] == 0} {
      fail "$pin_name has no register of $name that launches into the macro or captures from it"
      continue
    }
    set time [dict get $arrival $pin_name]
    set lead [expr {[mean $partner_times] - $time}]
    lappend sram_times $time
    lappend leads $lead
    if {$extracted} {
      puts [format "sram %-45s %s arrival %6.1f ps, %4d registers at mean %6.1f ps, lead %6.1f ps" \
              $pin_name $name $time [llength $partner_times] [mean $partner_times] $lead]
    }
  }
  if {[llength $sram_times] > 0} {
    figure $name sram_pins [llength $sram_times] %d
    figure $name sram_arrival_min_ps [tcl::mathfunc::min {*}$sram_times]
    figure $name sram_arrival_max_ps [tcl::mathfunc::max {*}$sram_times]
    figure $name sram_skew_ps [spread $sram_times]
    figure $name sram_lead_min_ps [tcl::mathfunc::min {*}$leads]
    figure $name sram_lead_max_ps [tcl::mathfunc::max {*}$leads]
    check_bound "clock_${name}_${corner}_sram_lead_min_ps" [tcl::mathfunc::min {*}$leads] CLOCK_SRAM_LEAD_MIN min
    check_bound "clock_${name}_${corner}_sram_lead_max_ps" [tcl::mathfunc::max {*}$leads] CLOCK_SRAM_LEAD_MAX max
  }

  # Clock slew
  figure $name slew_max_ps $worst_slew
  check_bound "clock_${name}_${corner}_slew_max_ps" $worst_slew CLOCK_MAX_SLEW max
}

# UNCLOCKED SINKS
# An unused spare flop has its clock on the output of a spare TIELOx1 until
# a fix connects it. Any other register pin without a clock is a fault.
proc unused_spare_clock {pin} {
  if {![string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set tie [get_cells -of_objects $driver]
    if {[string match spare_* [get_full_name $tie]] && [string match TIELOx1* [get_property $tie ref_name]] &&
        [get_property $driver lib_pin_name] eq "L"} {
      return 1
    }
  }
  return 0
}

set unclocked {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  if {[unused_spare_clock $pin]} {
    incr spare_flops
    continue
  }
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
foreach pin_name [dict keys $macro_clock_pins] {
  if {![dict exists $clocked $pin_name]} {
    lappend unclocked $pin_name
  }
}
if {[llength $unclocked] > 0} {
  fail "[llength [lsort -unique $unclocked]] register or macro clock pins have no propagated clock, such as [lindex $unclocked 0]"
}
puts "$spare_flops unused spare flops left out"

# PARASITICS ON THE TREE
# A driver of a clock net without extracted wire would time that net as
# ideal.
if {$extracted} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers} $text]} {
    fail "the parasitic annotation report has no count of unannotated drivers"
  } else {
    set bare {}
    foreach line [split $text \n] {
      set driver [string trim $line]
      if {[dict exists $clock_drivers $driver]} {
        lappend bare $driver
      }
    }
    if {[llength $bare] > 0} {
      fail "[llength $bare] clock net drivers have no extracted parasitics, such as [lindex $bare 0]"
    }
  }
}

# FIGURE TABLE
set table [open $out_dir/clock_tree_$corner.csv w]
puts $table "figure,value"
dict for {key value} $figures {
  puts $table "$key,$value"
}
close $table

finish
