# SRAM CLOCK GROUP
source [file join [file dirname [info script]] sram_clock.tcl]

# SCAN ORDER
# Where the configuration asks for it, the chains are ordered by the tree.
if {[info exists ::env(SCAN_TREE_ORDER)] && $::env(SCAN_TREE_ORDER)} {
  source [file join [file dirname [info script]] scan_order.tcl]
}

# REPAIR AFTER THE TREE
# With the tree built, the SDC sets port delays from the registers' mean
# clock arrival, so it is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
