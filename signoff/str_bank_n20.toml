include = "signoff/str_bank_n20.limits.toml"
design = "build/n20/design.json"

# The 20-carrier derivative: release 1.2's function under a top of its own
# at 20 carriers, built from synthesis on the kit as updated.
[vars]
synth = "build/n20/flow/synth/str_bank_n20.v"
def = "build/n20/flow/str_bank_n20_final.def"
gds = "build/n20/flow/orfs/results/asap7/str_bank_n20/base/6_final.gds"

[files]
synth = "$synth"
def = "$def"
gds = "$gds"

# DROP SHARE
# The specification's 3% a rail is shared between the block and the chip,
# whose drops add. The block keeps 2.5% and the chip 0.5%, as in the 1.056
# GHz block, and the chip holds its share at the derivative's higher
# current (doc/integration.rst).
[[goal]]
figure = "ir_drop_pct"
max = 2.5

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
from = ["u_bank.u_egress.write_gray*", "u_bank.u_egress.read_gray*"]
reason = "Gray-coded FIFO pointers: one bit changes for each write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_bank.u_egress.write_request$*", "u_bank.u_egress.read_request$*", "u_bank.u_egress.read_ack$*"]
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
# the copy with eco/fix2.patch by the derivative's build, the old threshold rule planted in
# release 1.2's copy and carried the same way, and release 1.2's scheduler
# planted in the copy (tests/faults/README.rst).
[[fault]]
patch = "tests/faults/read_in_write_cycle.patch"
build = "make n20-source"
fails = "bench"

[[fault]]
patch = "tests/faults/pointer_cleared_at_reset.patch"
build = "make n20-source"
fails = "bench"

[[fault]]
patch = "tests/faults/issue_without_credit.patch"
build = "make n20-source"
fails = "bench"

[[fault]]
patch = "tests/faults/swap_without_commit.patch"
build = "make n20-source"
fails = "bench"

[[fault]]
patch = "tests/faults/threshold_zero_searches.patch"
build = "make n20-source"
fails = "bench"

[[fault]]
patch = "tests/faults/missing_beat_holds_head.patch"
fails = "bench"

# The missing-beat fix without its rule for entries whose estimate 0
# cannot come, with that rule one round too wide, and without either of
# its two terms for B = 0.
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
# Feed points where the hub chip's bumps land on the M9 straps, derived from
# the bump array over the derivative's die, not copied from the 16-carrier
# slot (doc/integration.rst).
[power]
mode = "func"
# Written by scripts/bump_points.py --die 426.60 106.65: 17 bump columns, rows at y = 28.33 and 78.33 um.
sources.VDD = [
  ["M9", 35.08, 20.33], ["M9", 35.08, 28.33], ["M9", 35.08, 36.33], ["M9", 35.08, 70.33], ["M9", 35.08, 78.33], ["M9", 35.08, 86.33],
  ["M9", 41.08, 20.33], ["M9", 41.08, 28.33], ["M9", 41.08, 36.33], ["M9", 41.08, 70.33], ["M9", 41.08, 78.33], ["M9", 41.08, 86.33],
  ["M9", 85.08, 20.33], ["M9", 85.08, 28.33], ["M9", 85.08, 36.33], ["M9", 85.08, 70.33], ["M9", 85.08, 78.33], ["M9", 85.08, 86.33],
  ["M9", 91.08, 20.33], ["M9", 91.08, 28.33], ["M9", 91.08, 36.33], ["M9", 91.08, 70.33], ["M9", 91.08, 78.33], ["M9", 91.08, 86.33],
  ["M9", 135.08, 20.33], ["M9", 135.08, 28.33], ["M9", 135.08, 36.33], ["M9", 135.08, 70.33], ["M9", 135.08, 78.33], ["M9", 135.08, 86.33],
  ["M9", 141.08, 20.33], ["M9", 141.08, 28.33], ["M9", 141.08, 36.33], ["M9", 141.08, 70.33], ["M9", 141.08, 78.33], ["M9", 141.08, 86.33],
  ["M9", 185.08, 20.33], ["M9", 185.08, 28.33], ["M9", 185.08, 36.33], ["M9", 185.08, 70.33], ["M9", 185.08, 78.33], ["M9", 185.08, 86.33],
  ["M9", 191.08, 20.33], ["M9", 191.08, 28.33], ["M9", 191.08, 36.33], ["M9", 191.08, 70.33], ["M9", 191.08, 78.33], ["M9", 191.08, 86.33],
  ["M9", 235.08, 20.33], ["M9", 235.08, 28.33], ["M9", 235.08, 36.33], ["M9", 235.08, 70.33], ["M9", 235.08, 78.33], ["M9", 235.08, 86.33],
  ["M9", 241.08, 20.33], ["M9", 241.08, 28.33], ["M9", 241.08, 36.33], ["M9", 241.08, 70.33], ["M9", 241.08, 78.33], ["M9", 241.08, 86.33],
  ["M9", 285.08, 20.33], ["M9", 285.08, 28.33], ["M9", 285.08, 36.33], ["M9", 285.08, 70.33], ["M9", 285.08, 78.33], ["M9", 285.08, 86.33],
  ["M9", 291.08, 20.33], ["M9", 291.08, 28.33], ["M9", 291.08, 36.33], ["M9", 291.08, 70.33], ["M9", 291.08, 78.33], ["M9", 291.08, 86.33],
  ["M9", 335.08, 20.33], ["M9", 335.08, 28.33], ["M9", 335.08, 36.33], ["M9", 335.08, 70.33], ["M9", 335.08, 78.33], ["M9", 335.08, 86.33],
  ["M9", 341.08, 20.33], ["M9", 341.08, 28.33], ["M9", 341.08, 36.33], ["M9", 341.08, 70.33], ["M9", 341.08, 78.33], ["M9", 341.08, 86.33],
  ["M9", 385.08, 20.33], ["M9", 385.08, 28.33], ["M9", 385.08, 36.33], ["M9", 385.08, 70.33], ["M9", 385.08, 78.33], ["M9", 385.08, 86.33],
  ["M9", 391.08, 20.33], ["M9", 391.08, 28.33], ["M9", 391.08, 36.33], ["M9", 391.08, 70.33], ["M9", 391.08, 78.33], ["M9", 391.08, 86.33],
]
sources.VSS = [
  ["M9", 10.08, 20.33], ["M9", 10.08, 28.33], ["M9", 10.08, 36.33], ["M9", 10.08, 70.33], ["M9", 10.08, 78.33], ["M9", 10.08, 86.33],
  ["M9", 16.08, 20.33], ["M9", 16.08, 28.33], ["M9", 16.08, 36.33], ["M9", 16.08, 70.33], ["M9", 16.08, 78.33], ["M9", 16.08, 86.33],
  ["M9", 60.08, 20.33], ["M9", 60.08, 28.33], ["M9", 60.08, 36.33], ["M9", 60.08, 70.33], ["M9", 60.08, 78.33], ["M9", 60.08, 86.33],
  ["M9", 66.08, 20.33], ["M9", 66.08, 28.33], ["M9", 66.08, 36.33], ["M9", 66.08, 70.33], ["M9", 66.08, 78.33], ["M9", 66.08, 86.33],
  ["M9", 110.08, 20.33], ["M9", 110.08, 28.33], ["M9", 110.08, 36.33], ["M9", 110.08, 70.33], ["M9", 110.08, 78.33], ["M9", 110.08, 86.33],
  ["M9", 116.08, 20.33], ["M9", 116.08, 28.33], ["M9", 116.08, 36.33], ["M9", 116.08, 70.33], ["M9", 116.08, 78.33], ["M9", 116.08, 86.33],
  ["M9", 160.08, 20.33], ["M9", 160.08, 28.33], ["M9", 160.08, 36.33], ["M9", 160.08, 70.33], ["M9", 160.08, 78.33], ["M9", 160.08, 86.33],
  ["M9", 166.08, 20.33], ["M9", 166.08, 28.33], ["M9", 166.08, 36.33], ["M9", 166.08, 70.33], ["M9", 166.08, 78.33], ["M9", 166.08, 86.33],
  ["M9", 210.08, 20.33], ["M9", 210.08, 28.33], ["M9", 210.08, 36.33], ["M9", 210.08, 70.33], ["M9", 210.08, 78.33], ["M9", 210.08, 86.33],
  ["M9", 216.08, 20.33], ["M9", 216.08, 28.33], ["M9", 216.08, 36.33], ["M9", 216.08, 70.33], ["M9", 216.08, 78.33], ["M9", 216.08, 86.33],
  ["M9", 260.08, 20.33], ["M9", 260.08, 28.33], ["M9", 260.08, 36.33], ["M9", 260.08, 70.33], ["M9", 260.08, 78.33], ["M9", 260.08, 86.33],
  ["M9", 266.08, 20.33], ["M9", 266.08, 28.33], ["M9", 266.08, 36.33], ["M9", 266.08, 70.33], ["M9", 266.08, 78.33], ["M9", 266.08, 86.33],
  ["M9", 310.08, 20.33], ["M9", 310.08, 28.33], ["M9", 310.08, 36.33], ["M9", 310.08, 70.33], ["M9", 310.08, 78.33], ["M9", 310.08, 86.33],
  ["M9", 316.08, 20.33], ["M9", 316.08, 28.33], ["M9", 316.08, 36.33], ["M9", 316.08, 70.33], ["M9", 316.08, 78.33], ["M9", 316.08, 86.33],
  ["M9", 360.08, 20.33], ["M9", 360.08, 28.33], ["M9", 360.08, 36.33], ["M9", 360.08, 70.33], ["M9", 360.08, 78.33], ["M9", 360.08, 86.33],
  ["M9", 366.08, 20.33], ["M9", 366.08, 28.33], ["M9", 366.08, 36.33], ["M9", 366.08, 70.33], ["M9", 366.08, 78.33], ["M9", 366.08, 86.33],
  ["M9", 410.08, 20.33], ["M9", 410.08, 28.33], ["M9", 410.08, 36.33], ["M9", 410.08, 70.33], ["M9", 410.08, 78.33], ["M9", 410.08, 86.33],
  ["M9", 416.08, 20.33], ["M9", 416.08, 28.33], ["M9", 416.08, 36.33], ["M9", 416.08, 70.33], ["M9", 416.08, 78.33], ["M9", 416.08, 86.33],
]
