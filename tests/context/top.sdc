set core_period 947
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
set dec_period 1333

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name dec_clk -period $dec_period [get_ports dec_clk]
set_clock_uncertainty -setup 40 [get_clocks dec_clk]
set_clock_uncertainty -hold 8 [get_clocks dec_clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# INPUT STREAM, CORE CLOCK
set_input_delay -clock core_clk -max 360 [get_ports {in_valid in_data*}]
set_input_delay -clock core_clk -min 0 [get_ports {in_valid in_data*}]

# OUTPUT STREAM, DECODER CLOCK
set_output_delay -clock dec_clk -max 600 [get_ports {out_valid out_data*}]
set_output_delay -clock dec_clk -min 0 [get_ports {out_valid out_data*}]
set_input_delay -clock dec_clk -max 600 [get_ports out_ready]
set_input_delay -clock dec_clk -min 0 [get_ports out_ready]

# SCAN PORTS
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay -clock core_clk -max 100 $core_scan_inputs
set_input_delay -clock core_clk -min 0 $core_scan_inputs
set_output_delay -clock core_clk -max 100 $core_scan_outputs
set_output_delay -clock core_clk -min 0 $core_scan_outputs
set_input_delay -clock dec_clk -max 100 [get_ports {scan_in[15]}]
set_input_delay -clock dec_clk -min 0 [get_ports {scan_in[15]}]
set_output_delay -clock dec_clk -max 100 [get_ports {scan_out[15]}]
set_output_delay -clock dec_clk -min 0 [get_ports {scan_out[15]}]

# SCAN ENABLE
# scan_en is 0 in functional mode, as in the block's models.
set_case_analysis 0 [get_ports scan_en]

# RESET INPUTS
set resets [get_ports {core_rst_n dec_rst_n}]
set_input_delay 0 $resets
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CROSSINGS
# The synchronizers are seen only in the flat netlist. In the timing model
# they lie behind the ports and are left out.
set first_stages [get_pins -quiet -hierarchical *stage1*/D]
if {[llength $first_stages]} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks dec_clk] -to $first_stages
  set_false_path -hold -from [get_clocks {core_clk dec_clk}] -to $first_stages
}
