# VIEWS OF A SAVED STAGE
# DEF for sign-off and pictures, timing at both corners, and optionally the
# netlist with and without the scan outputs (the second for equivalence).
# With FLOW_CORNER, one corner alone, as sign-off times it: with both
# loaded, the port budgets count from the register nearest the mean at both
# corners, which at FF may stand a few ps off sign-off's.
if {[info exists ::env(FLOW_CORNER)]} {
  set corner_args {}
  foreach lib $::env(LAYOUT_[string toupper $::env(FLOW_CORNER)]_LIBS) {
    read_liberty $lib
  }
} else {
  set corner_args 1
  define_corners slow fast
  foreach lib $::env(LAYOUT_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LAYOUT_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}
read_db $::env(FLOW_DB)

# Behind a clock tree the port delays count from the registers' mean clock
# arrival, and the clocks are propagated.
if {[info exists ::env(FLOW_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(FLOW_TREE_BUILT)]} {
  set_propagated_clock [all_clocks]
}
# A routed stage is timed on the extraction of its DEF by sign-off's
# extractor (flow/extract.tcl), read for each corner; an earlier stage on
# the placement estimate.
if {[info exists ::env(FLOW_SPEF)] && $corner_args eq ""} {
  read_spef $::env(FLOW_SPEF)
} elseif {[info exists ::env(FLOW_SPEF)]} {
  read_spef -corner slow $::env(FLOW_SPEF)
  read_spef -corner fast $::env(FLOW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

if {[info exists ::env(FLOW_DEF)]} {
  write_def $::env(FLOW_DEF)
}

if {[info exists ::env(FLOW_REPORT)]} {
  set report $::env(FLOW_REPORT)
  report_tns -digits 1 > $report
  report_wns -digits 1 >> $report
  report_worst_slack -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  set slow [expr {$corner_args eq "" ? {} : {-corner slow}}]
  set fast [expr {$corner_args eq "" ? {} : {-corner fast}}]
  report_checks -path_delay max {*}$slow -group_path_count 30 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min {*}$fast -group_path_count 5 -digits 1 >> $report
  if {[info exists ::env(FLOW_TREE_BUILT)]} {
    report_clock_skew -digits 1 >> $report
    report_clock_latency -digits 1 >> $report
  }
  report_design_area >> $report
}

# Fill and decap cells, which a routed stage holds, have no function and
# are left out of the netlist with the taps.
if {[info exists ::env(FLOW_NETLIST)]} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLOW_NETLIST)

  # The scan outputs are left off the copy that is proved against the RTL,
  # where they are tied low.
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      $bterm disconnect
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file rootname $::env(FLOW_NETLIST)]_eq.v
}
