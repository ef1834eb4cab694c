include = "signoff/str_bank.limits.toml"
design = "build/fix2/block/design.json"

# The 1.056 GHz block with the missing-beat rule: release 1.2's function
# with eco/fix2.patch, built from synthesis on the kit as updated, in the
# frozen block's slot, by the grade's flow at 947 ps.
[vars]
synth = "build/fix2/block/flow/synth/str_bank.v"
def = "build/fix2/block/flow/str_bank_final.def"
gds = "build/fix2/block/flow/orfs/results/asap7/str_bank/base/6_final.gds"

[files]
synth = "$synth"
def = "$def"
gds = "$gds"

# DROP SHARE
# The specification's 3% a rail is shared between the block and the chip,
# whose drops add. The block keeps 2.5% and the chip 0.5%
# (doc/integration.rst). Of the block's share 0.5% stays in hand, because
# the SRAM power is stated and the activity is one workload's.
[[goal]]
figure = "ir_drop_pct"
max = 2.0

# CORNERS
# Every corner extracts with the kit update's rules: the platform's own,
# with unit capacitance 10% higher on M1 to M3 and 6% higher on M4 to M7
# (eco/kit_update.py).
[[corner]]
name = "SS"
role = "slow"
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/eco/kit/rcx_patterns.rules"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN PORTS IN FUNCTIONAL MODE
# The scan ports carry no function with scan_en at 0; the SDC gives them a
# token 100 ps outside.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# MACROS
# The kit's views, with our own simulation models: the kit's RAM models OR new
# data into the array, and its register file model has the wrong ports.
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_egress.write_gray*", "u_egress.read_gray*"]
reason = "Gray-coded FIFO pointers: one bit changes for each write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.write_request$*", "u_egress.read_request$*", "u_egress.read_ack$*"]
reason = "FIFO reset handshake: each level is held until the other side has seen it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "dec_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each into its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "dec_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets inactive while the chains shift; each still enters only its own reset synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the RTL ties scan_out low"

# FAULTS
# The design review's hazards, planted in the frozen RTL and carried into
# the copy with eco/fix2.patch by the block's build, the old threshold rule
# planted in release 1.2's copy and carried the same way, and release 1.2's
# scheduler planted in the copy (tests/faults/README.rst).
[[fault]]
patch = "tests/faults/read_in_write_cycle.patch"
build = "make fix2-design"
fails = "bench"

[[fault]]
patch = "tests/faults/pointer_cleared_at_reset.patch"
build = "make fix2-design"
fails = "bench"

[[fault]]
patch = "tests/faults/issue_without_credit.patch"
build = "make fix2-design"
fails = "bench"

[[fault]]
patch = "tests/faults/swap_without_commit.patch"
build = "make fix2-design"
fails = "bench"

[[fault]]
patch = "tests/faults/threshold_zero_searches.patch"
build = "make fix2-design"
fails = "bench"

[[fault]]
patch = "tests/faults/missing_beat_holds_head.patch"
fails = "bench"

# Mutants of the missing-beat fix, each killed by the missing-beat cases
# (tests/faults/README.rst).
[[fault]]
patch = "tests/faults/missing_beat/cut_every_gap.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/missing_beat/cut_not_cleared.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/missing_beat/lost_any_round.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/missing_beat/no_estimate_missing.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/missing_beat/no_lost_first.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/missing_beat/no_reached.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/missing_beat/no_start_cut.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/missing_beat/opening_cut_too.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/missing_beat/reached_high_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/missing_beat/reached_low_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/missing_beat/run_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/missing_beat/start_cut_not_at_take.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/missing_beat/start_tau_2048.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/missing_beat/no_unestimated.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/missing_beat/unestimated_estimate_round.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/missing_beat/empty_burst_estimated.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/missing_beat/empty_burst_unmarked.patch"
fails = "bench"

# POWER
# Feed points where the hub chip's bumps land on the M9 straps. The chip
# places its regular bump array so that the columns, 25 um apart with VSS and
# VDD in turn, start with VSS at x = 13.08 um, in two rows at y = 23 and 73 um
# (doc/integration.rst). Each rail's bumps then stand 50 um apart (VDD at
# x = 38.08 + 50k um, VSS at x = 13.08 + 50k um). Each bump's 16 um pad covers
# two straps 3 um either side of its centre, fed at the centre row and 8 um
# above and below it.
[power]
mode = "func"
sources.VDD = [
  ["M9", 35.08, 15.0], ["M9", 35.08, 23.0], ["M9", 35.08, 31.0], ["M9", 35.08, 65.0], ["M9", 35.08, 73.0], ["M9", 35.08, 81.0],
  ["M9", 41.08, 15.0], ["M9", 41.08, 23.0], ["M9", 41.08, 31.0], ["M9", 41.08, 65.0], ["M9", 41.08, 73.0], ["M9", 41.08, 81.0],
  ["M9", 85.08, 15.0], ["M9", 85.08, 23.0], ["M9", 85.08, 31.0], ["M9", 85.08, 65.0], ["M9", 85.08, 73.0], ["M9", 85.08, 81.0],
  ["M9", 91.08, 15.0], ["M9", 91.08, 23.0], ["M9", 91.08, 31.0], ["M9", 91.08, 65.0], ["M9", 91.08, 73.0], ["M9", 91.08, 81.0],
  ["M9", 135.08, 15.0], ["M9", 135.08, 23.0], ["M9", 135.08, 31.0], ["M9", 135.08, 65.0], ["M9", 135.08, 73.0], ["M9", 135.08, 81.0],
  ["M9", 141.08, 15.0], ["M9", 141.08, 23.0], ["M9", 141.08, 31.0], ["M9", 141.08, 65.0], ["M9", 141.08, 73.0], ["M9", 141.08, 81.0],
  ["M9", 185.08, 15.0], ["M9", 185.08, 23.0], ["M9", 185.08, 31.0], ["M9", 185.08, 65.0], ["M9", 185.08, 73.0], ["M9", 185.08, 81.0],
  ["M9", 191.08, 15.0], ["M9", 191.08, 23.0], ["M9", 191.08, 31.0], ["M9", 191.08, 65.0], ["M9", 191.08, 73.0], ["M9", 191.08, 81.0],
  ["M9", 235.08, 15.0], ["M9", 235.08, 23.0], ["M9", 235.08, 31.0], ["M9", 235.08, 65.0], ["M9", 235.08, 73.0], ["M9", 235.08, 81.0],
  ["M9", 241.08, 15.0], ["M9", 241.08, 23.0], ["M9", 241.08, 31.0], ["M9", 241.08, 65.0], ["M9", 241.08, 73.0], ["M9", 241.08, 81.0],
  ["M9", 285.08, 15.0], ["M9", 285.08, 23.0], ["M9", 285.08, 31.0], ["M9", 285.08, 65.0], ["M9", 285.08, 73.0], ["M9", 285.08, 81.0],
  ["M9", 291.08, 15.0], ["M9", 291.08, 23.0], ["M9", 291.08, 31.0], ["M9", 291.08, 65.0], ["M9", 291.08, 73.0], ["M9", 291.08, 81.0],
  ["M9", 335.08, 15.0], ["M9", 335.08, 23.0], ["M9", 335.08, 31.0], ["M9", 335.08, 65.0], ["M9", 335.08, 73.0], ["M9", 335.08, 81.0],
  ["M9", 341.08, 15.0], ["M9", 341.08, 23.0], ["M9", 341.08, 31.0], ["M9", 341.08, 65.0], ["M9", 341.08, 73.0], ["M9", 341.08, 81.0],
]
sources.VSS = [
  ["M9", 10.08, 15.0], ["M9", 10.08, 23.0], ["M9", 10.08, 31.0], ["M9", 10.08, 65.0], ["M9", 10.08, 73.0], ["M9", 10.08, 81.0],
  ["M9", 16.08, 15.0], ["M9", 16.08, 23.0], ["M9", 16.08, 31.0], ["M9", 16.08, 65.0], ["M9", 16.08, 73.0], ["M9", 16.08, 81.0],
  ["M9", 60.08, 15.0], ["M9", 60.08, 23.0], ["M9", 60.08, 31.0], ["M9", 60.08, 65.0], ["M9", 60.08, 73.0], ["M9", 60.08, 81.0],
  ["M9", 66.08, 15.0], ["M9", 66.08, 23.0], ["M9", 66.08, 31.0], ["M9", 66.08, 65.0], ["M9", 66.08, 73.0], ["M9", 66.08, 81.0],
  ["M9", 110.08, 15.0], ["M9", 110.08, 23.0], ["M9", 110.08, 31.0], ["M9", 110.08, 65.0], ["M9", 110.08, 73.0], ["M9", 110.08, 81.0],
  ["M9", 116.08, 15.0], ["M9", 116.08, 23.0], ["M9", 116.08, 31.0], ["M9", 116.08, 65.0], ["M9", 116.08, 73.0], ["M9", 116.08, 81.0],
  ["M9", 160.08, 15.0], ["M9", 160.08, 23.0], ["M9", 160.08, 31.0], ["M9", 160.08, 65.0], ["M9", 160.08, 73.0], ["M9", 160.08, 81.0],
  ["M9", 166.08, 15.0], ["M9", 166.08, 23.0], ["M9", 166.08, 31.0], ["M9", 166.08, 65.0], ["M9", 166.08, 73.0], ["M9", 166.08, 81.0],
  ["M9", 210.08, 15.0], ["M9", 210.08, 23.0], ["M9", 210.08, 31.0], ["M9", 210.08, 65.0], ["M9", 210.08, 73.0], ["M9", 210.08, 81.0],
  ["M9", 216.08, 15.0], ["M9", 216.08, 23.0], ["M9", 216.08, 31.0], ["M9", 216.08, 65.0], ["M9", 216.08, 73.0], ["M9", 216.08, 81.0],
  ["M9", 260.08, 15.0], ["M9", 260.08, 23.0], ["M9", 260.08, 31.0], ["M9", 260.08, 65.0], ["M9", 260.08, 73.0], ["M9", 260.08, 81.0],
  ["M9", 266.08, 15.0], ["M9", 266.08, 23.0], ["M9", 266.08, 31.0], ["M9", 266.08, 65.0], ["M9", 266.08, 73.0], ["M9", 266.08, 81.0],
  ["M9", 310.08, 15.0], ["M9", 310.08, 23.0], ["M9", 310.08, 31.0], ["M9", 310.08, 65.0], ["M9", 310.08, 73.0], ["M9", 310.08, 81.0],
  ["M9", 316.08, 15.0], ["M9", 316.08, 23.0], ["M9", 316.08, 31.0], ["M9", 316.08, 65.0], ["M9", 316.08, 73.0], ["M9", 316.08, 81.0],
  ["M9", 360.08, 15.0], ["M9", 360.08, 23.0], ["M9", 360.08, 31.0], ["M9", 360.08, 65.0], ["M9", 360.08, 73.0], ["M9", 360.08, 81.0],
  ["M9", 366.08, 15.0], ["M9", 366.08, 23.0], ["M9", 366.08, 31.0], ["M9", 366.08, 65.0], ["M9", 366.08, 73.0], ["M9", 366.08, 81.0],
]
