# HOLD ESTIMATE OF A SAVED STAGE
# Times a saved stage as the flow's repair does: both corners loaded, the
# stage's own estimate (ESTIMATE = placement or global_routing) with the
# wire values that the stage uses (LAYER_PARASITICS_FILE where the build
# sets one, else the platform's setRC.tcl), and the SDC read behind the
# tree; or, with ESTIMATE = spef, the flow's own extraction of a routed
# stage (ESTIMATE_SPEF) at both corners. Writes every endpoint's hold
# slack at the fast corner to ESTIMATE_OUT in report_checks' end format,
# for scripts/hold_correlation.py to set beside sign-off's slack.
# ESTIMATE_CORNERS = fast loads the fast corner alone, as sign-off and the
# report after routing time it.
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
