include = "signoff/str_bank.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/str_bank.v"
def = "build/flow/str_bank_final.def"
gds = "build/flow/orfs/results/asap7/str_bank/base/6_final.gds"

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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the RTL ties scan_out low"

# POWER
# Feed points where the hub chip's bumps land on the M9 straps. Each rail's
# straps and bumps stand 50 um apart (VDD at x = 38.08 + 50k um, VSS at
# x = 13.08 + 50k um), in two rows at y = 23 and 73 um, and each bump feeds
# its strap over a 16 um pad (points at the centre and 8 um either side).
[power]
mode = "func"
sources.VDD = [
  ["M9", 38.08, 15.0], ["M9", 38.08, 23.0], ["M9", 38.08, 31.0], ["M9", 38.08, 65.0], ["M9", 38.08, 73.0], ["M9", 38.08, 81.0],
  ["M9", 88.08, 15.0], ["M9", 88.08, 23.0], ["M9", 88.08, 31.0], ["M9", 88.08, 65.0], ["M9", 88.08, 73.0], ["M9", 88.08, 81.0],
  ["M9", 138.08, 15.0], ["M9", 138.08, 23.0], ["M9", 138.08, 31.0], ["M9", 138.08, 65.0], ["M9", 138.08, 73.0], ["M9", 138.08, 81.0],
  ["M9", 188.08, 15.0], ["M9", 188.08, 23.0], ["M9", 188.08, 31.0], ["M9", 188.08, 65.0], ["M9", 188.08, 73.0], ["M9", 188.08, 81.0],
  ["M9", 238.08, 15.0], ["M9", 238.08, 23.0], ["M9", 238.08, 31.0], ["M9", 238.08, 65.0], ["M9", 238.08, 73.0], ["M9", 238.08, 81.0],
  ["M9", 288.08, 15.0], ["M9", 288.08, 23.0], ["M9", 288.08, 31.0], ["M9", 288.08, 65.0], ["M9", 288.08, 73.0], ["M9", 288.08, 81.0],
  ["M9", 338.08, 15.0], ["M9", 338.08, 23.0], ["M9", 338.08, 31.0], ["M9", 338.08, 65.0], ["M9", 338.08, 73.0], ["M9", 338.08, 81.0],
]
sources.VSS = [
  ["M9", 13.08, 15.0], ["M9", 13.08, 23.0], ["M9", 13.08, 31.0], ["M9", 13.08, 65.0], ["M9", 13.08, 73.0], ["M9", 13.08, 81.0],
  ["M9", 63.08, 15.0], ["M9", 63.08, 23.0], ["M9", 63.08, 31.0], ["M9", 63.08, 65.0], ["M9", 63.08, 73.0], ["M9", 63.08, 81.0],
  ["M9", 113.08, 15.0], ["M9", 113.08, 23.0], ["M9", 113.08, 31.0], ["M9", 113.08, 65.0], ["M9", 113.08, 73.0], ["M9", 113.08, 81.0],
  ["M9", 163.08, 15.0], ["M9", 163.08, 23.0], ["M9", 163.08, 31.0], ["M9", 163.08, 65.0], ["M9", 163.08, 73.0], ["M9", 163.08, 81.0],
  ["M9", 213.08, 15.0], ["M9", 213.08, 23.0], ["M9", 213.08, 31.0], ["M9", 213.08, 65.0], ["M9", 213.08, 73.0], ["M9", 213.08, 81.0],
  ["M9", 263.08, 15.0], ["M9", 263.08, 23.0], ["M9", 263.08, 31.0], ["M9", 263.08, 65.0], ["M9", 263.08, 73.0], ["M9", 263.08, 81.0],
  ["M9", 313.08, 15.0], ["M9", 313.08, 23.0], ["M9", 313.08, 31.0], ["M9", 313.08, 65.0], ["M9", 313.08, 73.0], ["M9", 313.08, 81.0],
  ["M9", 363.08, 15.0], ["M9", 363.08, 23.0], ["M9", 363.08, 31.0], ["M9", 363.08, 65.0], ["M9", 363.08, 73.0], ["M9", 363.08, 81.0],
]
