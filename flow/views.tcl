# HAND-OFF VIEWS AT ONE CORNER
# Only this corner's Liberty is loaded, so the timing model gets this
# corner's clock-to-output and no other's.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/str_bank_$corner.spef
read_spef $views/str_bank_$corner.spef

# TIMING MODEL
# The SDC has no port driving cells, because the model would count the
# driver into every arc and state hold at the chip too well.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name str_bank_$corner $views/str_bank_$corner.lib
report_checks -path_delay min_max -digits 1 > $views/str_bank_$corner.timing.txt

# ABSTRACT AND NETLIST
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/str_bank.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/str_bank.v
}
