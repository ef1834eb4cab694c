# Symbol-timing recovery bank, 20-carrier derivative: the specification's limits
# Four banks of 20 carriers for an 80-carrier hub. Clocks, ports and every
# other limit as the 16-carrier bank at 1.056 GHz.
kind = "block"
kit = "asap7"
cells = 112000                 # twice the planned 56,000 placed cells

[limits]
ir_drop_pct = 3.0              # static, per rail

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0      # window buffer, in place of characterized data
macro_mw.fakeram7_256x34 = 1.0     # frame plan
macro_mw.fakeregfile_64x64 = 1.2   # output FIFO

[timing]
max_delay_ns = 0.947           # Gray pointers and reset inputs: one core period

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.947
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "dec_clk"
modes = ["func"]
period_ns = 1.333
uncertainty_ns = [0.008, 0.040]

# CLOCKS, SCAN SHIFT MODE
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "dec_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = "in_*"                  # channelizer stream, north edge
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = "out_*"                 # decoder array stream, south edge; out_ready is an input
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

# PORTS, SCAN SHIFT MODE
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]          # tester budget: 40% of the shift period
output_ns = [0.0, 4.0]

# EVERY PORT
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "bench_out_symbols_per_cycle"
min = 0.5

# OUTLINE, FIXED AT RTL FREEZE
# 426.60 x 106.65 um die (4:1) around the 20-carrier macro row, at 52.2%
# utilization from the first synthesis
[[goal]]
figure = "die_area_um2"
max = 45497.0
