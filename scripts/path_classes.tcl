set failures {}
proc fail {text} {
  lappend ::failures $text
}

# INPUTS
foreach name {CLASS_DB CLASS_LIBS CLASS_SDC CLASS_PARASITICS CLASS_CORNER CLASS_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach path [concat $::env(CLASS_LIBS) [list $::env(CLASS_DB) $::env(CLASS_SDC) $::env(CLASS_PARASITICS)]] {
  if {![file isfile $path]} {
    puts "FAIL missing input $path"
    exit 1
  }
}
set corner $::env(CLASS_CORNER)
set near 20
if {[info exists ::env(CLASS_NEAR_PS)]} {
  set near $::env(CLASS_NEAR_PS)
}
set out $::env(CLASS_OUT)
file mkdir [file dirname $out]

# DESIGN AT ONE CORNER
foreach lib $::env(CLASS_LIBS) {
  read_liberty $lib
}
read_db $::env(CLASS_DB)
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner

# PARASITICS
# Sign-off's own SPEF of this corner, or, for a placed stage, the estimate
# of the setRC.tcl given.
set parasitics $::env(CLASS_PARASITICS)
if {[file extension $parasitics] eq ".spef"} {
  read_spef $parasitics
  set clock_tree_built 1
} else {
  source $parasitics
}
read_sdc $::env(CLASS_SDC)
if {[file extension $parasitics] eq ".spef"} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

proc value_of {values key default} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return $default
}

# PATH CLASSES
# A path belongs to the first class that its ends match: SRAM pins first,
# then the unit of its endpoint register.
proc path_class {start end} {
  set start_cell [get_full_name [get_cells -of_objects $start -quiet]]
  set end_cell [get_full_name [get_cells -of_objects $end -quiet]]
  set start_master ""
  set end_master ""
  if {$start_cell ne ""} {
    set start_master [get_property [get_cells $start_cell] ref_name]
  }
  if {$end_cell ne ""} {
    set end_master [get_property [get_cells $end_cell] ref_name]
  }
  if {[string match fake* $end_master]} {
    return "SRAM inputs"
  }
  if {[string match fakeram_256x64 $start_master]} {
    return "window read"
  }
  if {[string match fake* $start_master]} {
    return "SRAM outputs ($start_master)"
  }
  if {$end_cell eq ""} {
    return "output ports"
  }
  if {$start_cell eq ""} {
    return "input ports"
  }
  if {[info exists ::env(BANK_PREFIX)] && [string first $::env(BANK_PREFIX) $end_cell] == 0} {
    set end_cell [string range $end_cell [string length $::env(BANK_PREFIX)] end]
  }
  if {[regexp {^u_([a-z_]+)\.} $end_cell -> unit]} {
    return $unit
  }
  return "other"
}

set report [open $out w]
foreach kind {max min} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max $near -sort_by_slack]
  set worst [dict create]
  set total [dict create]
  set count [dict create]
  set failing [dict create]
  foreach path $paths {
    set slack [get_property $path slack]
    set class [path_class [get_property $path startpoint] [get_property $path endpoint]]
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
    }
    dict incr count $class
    if {$slack < 0} {
      dict incr failing $class
      dict set total $class [expr {[value_of $total $class 0.0] + $slack}]
    }
  }
  puts $report "$kind paths at $corner, endpoints within $near ps of failing"
  puts $report [format "%-34s %9s %11s %8s %8s" class worst_ps failing_tns failing near]
  foreach class [lsort [dict keys $worst]] {
    puts $report [format "%-34s %9.1f %11.1f %8d %8d" $class [expr {[dict get $worst $class]}] \
                    [expr {[value_of $total $class 0.0]}] [value_of $failing $class 0] \
                    [dict get $count $class]]
  }
  puts $report ""
}
puts $report "FIGURE setup_wns_ps [format %.1f [worst_slack -max]]"
puts $report "FIGURE setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $report "FIGURE hold_wns_ps [format %.1f [worst_slack -min]]"
puts $report ""
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out.paths
close $report
puts "path classes at $corner written to $out"
