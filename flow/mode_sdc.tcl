# CONSTRAINTS OF ONE MODE
# The committed SDC as the timer reads it behind the built tree, with the port
# budgets resolved to the registers' mean clock arrival.
foreach lib $::env(LAYOUT_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(VIEW_OUT)
