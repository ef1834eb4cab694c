# EXTRACTION OF THE ROUTED BLOCK
# The technology LEF's cut layers carry no usable resistance, so each takes
# the value of the platform's setRC.tcl (kilohms there).
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set rc [open $::env(FLOW_SET_RC)]
set cuts 0
foreach line [split [read $rc] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} {
      error "no cut layer $via for setRC.tcl's resistance"
    }
    $layer setResistance [expr {$kohms * 1000.0}]
    incr cuts
  }
}
close $rc
if {$cuts == 0} {
  error "no via resistance in $::env(FLOW_SET_RC)"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_RULES)
write_spef $::env(FLOW_SPEF_OUT)
puts "extraction: $cuts cut layers from [file tail $::env(FLOW_SET_RC)]"
