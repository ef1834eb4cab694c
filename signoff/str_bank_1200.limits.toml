# Symbol-timing recovery bank, 1.2 GHz grade: the specification's limits
# Core clock at half a 2.4 GS/s channelizer rate; decoder side, scan, ports,
# outline and every other limit as the 1.056 GHz grade.
kind = "block"
kit = "asap7"
cells = 96000                  # twice the planned 48,000 placed cells

[limits]
ir_drop_pct = 3.0              # static, per rail

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
# The stated SRAM power scaled by 1200/1056 and rounded up: the macros
# switch on core_clk (the FIFO's read side stays on dec_clk, so its figure
# is high).
macro_mw.fakeram_256x64 = 2.28     # window buffer, in place of characterized data
macro_mw.fakeram7_256x34 = 1.14    # frame plan
macro_mw.fakeregfile_64x64 = 1.37  # output FIFO

[timing]
max_delay_ns = 0.833           # Gray pointers and reset inputs: one core period

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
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
# The channelizer's launch and wire are kept at 360 ps, not scaled.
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

# OUTLINE
# The 1.056 GHz grade's 384.48 x 96.12 um die: the chip keeps one slot for either grade
[[goal]]
figure = "die_area_um2"
max = 36957.0
