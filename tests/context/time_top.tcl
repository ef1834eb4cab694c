# TOP LEVEL AT ONE CORNER
# The block is read either as its abstract and timing model (model) or as its
# routed netlist with its parasitics (flat). Only this corner's Liberty is
# loaded.
set way $::env(CONTEXT_WAY)
set corner $::env(CONTEXT_CORNER)
set views $::env(CONTEXT_VIEWS)
set name $::env(CONTEXT_BLOCK)
set_thread_count 4

foreach lef $::env(CONTEXT_LEFS) {
  read_lef $lef
}
foreach lib $::env(CONTEXT_LIBS) {
  read_liberty $lib
}

if {$way eq "model"} {
  read_lef $views/$name.lef
  read_liberty $::env(CONTEXT_MODEL)
} else {
  read_verilog $views/$name.v
}
read_verilog $::env(CONTEXT_TOP)
link_design -hier str_bank_top

# PARASITICS
# Read below the instance, the nets that cross the block's edge lose their
# resistance, because their driver or load is a top-level port. They are read
# again whole from the top, with the block's instances renamed under u_block.
if {$way eq "flat"} {
  read_spef -path u_block $views/${name}_$corner.spef
  read_spef $::env(CONTEXT_PORT_SPEF)
}

read_sdc $::env(CONTEXT_SDC)
set_propagated_clock [all_clocks]

# PORT GROUPS
# The worst path of each group and check, in ps. A group that has no
# constrained path of that check is written as none.
set groups {
  in        input  {in_valid in_data*}
  out       output {out_valid out_data*}
  out_ready input  {out_ready}
  scan_in   input  {scan_in*}
  scan_out  output {scan_out*}
  scan_en   input  {scan_en}
}
set results [open $::env(CONTEXT_OUT) w]
set paths_report [file rootname $::env(CONTEXT_OUT)].paths
file delete $paths_report
foreach {group direction pattern} $groups {
  set ports [get_ports $pattern]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set start [get_full_name [get_property $end startpoint]]
        set pin [get_full_name [get_property $end endpoint]]
      }
    }
    if {$worst eq ""} {
      puts $results "$group $check none"
      continue
    }
    puts $results [format "%s %s %.2f %s %s" $group $check $worst $start $pin]
    report_checks $side $ports -path_delay $delay -digits 2 -fields {slew cap} >> $paths_report
  }
}
close $results
