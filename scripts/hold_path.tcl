# HOLD PATH AT FF, STAGE BY STAGE
# One endpoint's worst hold path with its clock paths expanded, under the
# global-route estimate or a SPEF, both corners loaded as in the flow's
# repair. Nets named in PATH_NETS are listed with their layers' wire.
define_corners slow fast
foreach lib $::env(LAYOUT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LAYOUT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ESTIMATE_DB)
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if {$::env(ESTIMATE) eq "spef"} {
  read_spef -corner slow $::env(ESTIMATE_SPEF)
  read_spef -corner fast $::env(ESTIMATE_SPEF)
} else {
  estimate_parasitics -$::env(ESTIMATE)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach pin $::env(PATH_TO) {
  report_checks -path_delay min -corner fast -to [get_pins $pin] -format full_clock_expanded \
    -fields {cap slew input_pin net} -digits 2
}
