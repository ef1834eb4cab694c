source /opt/signoff/sdc.tcl

# A grade sets its own core period in ps (CORE_PERIOD).
set core_period 947
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
set dec_period 1333

# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DECODER CLOCK
create_clock -name dec_clk -period $dec_period [get_ports dec_clk]
set_clock_uncertainty -setup 40 [get_clocks dec_clk]
set_clock_uncertainty -hold 8 [get_clocks dec_clk]

# MODE
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is 0 in functional mode: the flops take D.
  set_case_analysis 0 [get_ports scan_en]
}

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

# INPUT STREAM, CORE CLOCK
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 360 [get_ports {in_valid in_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_data*}]

# OUTPUT STREAM, DECODER CLOCK
set dec_outside [at_mean_arrival dec_clk]
set_output_delay {*}$dec_outside -max 600 [get_ports {out_valid out_data*}]
set_output_delay {*}$dec_outside -min 0 [get_ports {out_valid out_data*}]
set_input_delay {*}$dec_outside -max 600 [get_ports out_ready]
set_input_delay {*}$dec_outside -min 0 [get_ports out_ready]

# SCAN PORTS
# Chains 0 to 14 are on core_clk and chain 15 on dec_clk. The ports carry no
# function here, so they get only a token 100 ps outside.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 100 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 100 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$dec_outside -max 100 [get_ports {scan_in[15]}]
set_input_delay {*}$dec_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$dec_outside -max 100 [get_ports {scan_out[15]}]
set_output_delay {*}$dec_outside -min 0 [get_ports {scan_out[15]}]

# The flow times this mode alone, so it leaves scan_en free: the shift
# paths through the scan inputs then get their setup and hold repair in the
# same run. scan_en itself is held to the shift mode's timing: hold against
# core_clk, as the tester's earliest change, and a 6 ns bound in place of
# setup, the 10 ns shift period less the tester's 4 ns. At the functional
# periods the two clocks have no common edge, so the dec_clk flops are kept
# out of its hold check here; in shift mode they are timed at sign-off.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$core_outside 0 [get_ports scan_en]
  set_max_delay 6000 -from [get_ports scan_en]
  set_false_path -hold -through [get_ports scan_en] -to [get_clocks dec_clk]
}

# RESET INPUTS
# Both resets are asynchronous at the port and enter only their reset
# synchronizers. They are bounded by one core period, so that a reset
# reaches the first stage within a cycle of the faster clock, and hold does
# not apply to an asynchronous capture. The unclocked input delay gives the
# bound its start.
set resets [get_ports {core_rst_n dec_rst_n}]
set_input_delay 0 $resets
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CROSSINGS
# Paths from the other clock domain end only at synchronizer first stages:
# the FIFO's Gray pointers and the reset handshake between its two sides.
# They are bounded by one core period without clock latency, as the resets
# are, and have no hold check.
set first_stages [get_pins -hierarchical *stage1*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
set_max_delay $core_period -ignore_clock_latency -from [get_clocks dec_clk] -to $first_stages
set_false_path -hold -from [get_clocks {core_clk dec_clk}] -to $first_stages
