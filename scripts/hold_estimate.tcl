# HOLD ESTIMATE
# Both corners are loaded, as in the flow's repair, unless ESTIMATE_CORNERS
# is fast, which times the fast corner alone as sign-off does.
set both [expr {![info exists ::env(ESTIMATE_CORNERS)] || $::env(ESTIMATE_CORNERS) ne "fast"}]
if {$both} {
  define_corners slow fast
  foreach lib $::env(LAYOUT_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
}
foreach lib $::env(LAYOUT_FAST_LIBS) {
  if {$both} {
    read_liberty -corner fast $lib
  } else {
    read_liberty $lib
  }
}
read_db $::env(ESTIMATE_DB)
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if {$::env(ESTIMATE) eq "spef" && !$both} {
  read_spef $::env(ESTIMATE_SPEF)
} elseif {$::env(ESTIMATE) eq "spef"} {
  read_spef -corner slow $::env(ESTIMATE_SPEF)
  read_spef -corner fast $::env(ESTIMATE_SPEF)
} else {
  estimate_parasitics -$::env(ESTIMATE)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min {*}[expr {$both ? {-corner fast} : {}}] -group_path_count 1000000 \
  -endpoint_path_count 1 -format end -digits 4 > $::env(ESTIMATE_OUT)
puts "hold estimate: $::env(ESTIMATE) on [file tail $::env(ESTIMATE_DB)]"
