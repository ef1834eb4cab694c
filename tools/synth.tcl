set out [lindex $argv 0]
file mkdir $out

set_thread_count $::env(NUM_CORES)

# LIBRARIES
# Cells first, since the first file sets the units, then the macros.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech [lindex $::env(SYNTH_LEFS) 0]
read_lef -library [lrange $::env(SYNTH_LEFS) 1 end]
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN RULES
# Registers keep their names and polarity so that the register-by-register
# checks pair them with the source. Instantiated clock gates stay as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
# With SYNTH_GOAL at area the build weighs area first and searches the
# sized cells longest, in four times the run time.
set options {}
if {[info exists ::env(SYNTH_GOAL)] && $::env(SYNTH_GOAL) eq "area"} {
  set options {-effort max -goal area}
}
synthesize {*}$options -stages $out/stages -removed $out/removed.txt

report_results
report_cell_usage -flat
report_checks -path_count 20 -group_path_count 5
write_netlist $out/$::env(SYNTH_TOP).v
