# ROUTE FINISH
# The router leaves some M2 line ends next to a cell's own metal that its
# stricter check reads as end-of-line keep-out violations, as sign-off does
# (Lef58EolKeepOut, runs/020-designed-tree.rst). The whole block is checked
# after routing, and finish_route mends what the check finds.
set report [expr {[info exists ::env(REPORTS_DIR)] ? "$::env(REPORTS_DIR)/5_route_check.rpt" : $::env(ROUTE_CHECK_REPORT)}]
drt::check_drc -output_file $report
set left [finish_route]
if {$left > 0} {
  error "finish_route left $left markers ($report)"
}
puts "route finish: [check_wiring] wiring faults"
