source /opt/signoff/sdc.tcl

set shift_period 10000
# A grade sets its own core period in ps (CORE_PERIOD), which bounds the
# resets and crossings here too.
set core_period 947
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}

# CORE CLOCK
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DECODER CLOCK
create_clock -name dec_clk -period $shift_period [get_ports dec_clk]
set_clock_uncertainty -setup 40 [get_clocks dec_clk]
set_clock_uncertainty -hold 8 [get_clocks dec_clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
# 5% on-chip variation on cells and nets, and 10% on the macros, whose only
# timing view is typical.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# TESTER BUDGETS
# 4 ns in and out on every data port, against the clock of its chain or
# stream.
set core_outside [at_mean_arrival core_clk]
set dec_outside [at_mean_arrival dec_clk]

set core_inputs [get_ports {in_valid in_data*}]
set core_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set dec_inputs [get_ports {out_ready scan_in[15]}]
set dec_outputs [get_ports {out_valid out_data* scan_out[15]}]

set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$dec_outside -max 4000 $dec_inputs
set_input_delay {*}$dec_outside -min 0 $dec_inputs
set_output_delay {*}$dec_outside -max 4000 $dec_outputs
set_output_delay {*}$dec_outside -min 0 $dec_outputs

# SCAN ENABLE
# The tester changes scan_en against the shift clock, which drives both
# clock ports with one waveform in this mode, so it has the tester's budget
# against core_clk, and the dec_clk flops' scan enables are timed across.
# Its change before the capture pulse and after it must settle within the
# shift period, which this checks.
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# RESET INPUTS
# Both resets are asynchronous at the port and enter only their reset
# synchronizers. They are bounded by one core period, as in functional mode,
# and hold does not apply to an asynchronous capture. The unclocked input
# delay gives the bound its start.
set resets [get_ports {core_rst_n dec_rst_n}]
set_input_delay 0 $resets
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CROSSINGS
# Paths from the other clock domain end only at synchronizer first stages
# (Gray pointers and the FIFO reset handshake). They keep the functional
# bound of one core period without clock latency, and have no hold check.
set first_stages [get_pins -hierarchical *stage1*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
set_max_delay $core_period -ignore_clock_latency -from [get_clocks dec_clk] -to $first_stages
set_false_path -hold -from [get_clocks {core_clk dec_clk}] -to $first_stages
