# str_bank

`str_bank` is a 16-carrier burst symbol-timing recovery bank for a satellite
hub demodulator. It takes the channelizer's tagged stream of two complex samples
a cycle, writes each carrier's samples into its own window buffer, estimates each
burst's symbol timing from its preamble (Oerder and Meyr, with a leaky
integrator on long bursts), interpolates the burst's symbols with a cubic Farrow
filter, marks the unique word, and sends the symbols to the burst decoder array
through a two-clock FIFO. It is built flat on ASAP7 at 1.056 GHz, with 20 SRAM
macros and about 51,000 placed cells, and the hub chip places four copies.

![Routed layout: window buffers in mirrored pairs across the middle, plan memories in the centre, FIFO halves at the south-west](doc/layout.png)

## Status

The frozen design (RTL of commit `52a2575`) is **signed off**: the whole run of
`signoff run signoff/str_bank.toml` on its routed database (run 013) gave
SIGNOFF PASS, with 28 checks passed and nothing pending, and `make signoff`
from an empty build folder repeated it (run 015, 29 checks with the record).
The project's own checks (`make checks`) pass 5 of 5. The late kit update is
absorbed as an ECO on that routed database (`eco/`, record `runs/eco-001`):
its sign-off configuration `signoff/str_bank_eco.toml` has passed 26 checks of
a whole run under the scaled extraction (the frozen table among them), and DRC
and mutants in a second run, but no single whole run has given SIGNOFF PASS
yet, and goals was judged only in the second run, which measured no bench
figure. So **the ECO'd block is not yet signed off** (`runs/eco-002-signoff.rst`).

| Target | Limit | Frozen block | After the ECO | Where measured |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 947 ps, 28 ps uncertainty | +58.7 ps | +48.2 ps | sign-off slack (runs 013, eco-001) |
| Decoder clock | 1,333 ps, 40 ps uncertainty | met | met | sign-off slack |
| Hold at every corner | 8 ps uncertainty | +6.2 ps (FF) | +9.8 ps (FF) | sign-off slack |
| Input delay from the channelizer | 360 ps | met | met | sign-off sdc and slack |
| Output delay to the decoder array | 600 ps | met | met | sign-off sdc and slack |
| SLVT share | at most 28% of cells | 0.78% | 0.77% | own check `check-vt` |
| Static IR drop, each rail | 3% | 2.23% VDD, 1.08% VSS | 2.23% VDD | sign-off ir |
| Latency, last window sample to first FIFO write | at most 32 core cycles | 25 | unchanged logic | own check `check-latency` |
| Output rate, fully booked plan | at least 0.5 symbols a cycle | 0.500 | unchanged logic | bench `workload` |
| Starting utilization | 53% | 53.0% at the outline, 56.1% routed | outline kept | run 001, sign-off placement |
| Banned instances after the ECO | 0 | 8,788 | 0 | own check `check_banned.py` |

Other figures of run 013: 51,077 placed cells (47,090 after placement, against
48,000 planned), DRC with no marker beyond a stock block's, LVS clean, no router
violation, clock skew 22 ps, port skew 9 ps, 115.8 mW on the workload (99.9 mW
of it the SRAMs at their stated figures), coverage 100% of lines and 99.1% of
branches, mutants 28 of 30 and 20 of 20 in control logic. Timing through the
SRAMs, their power and the drop rest on the kit's typical-only macro views and
the stated SRAM power, so they are estimates. The frozen figures are from the
build of commit `0b95e23`; `runs/runs.csv` lists every run.

Open points and weaknesses:

- The ECO'd block still needs one whole sign-off run that passes, and
  its hand-off views (`make eco-views`) have not been compared with anything.
  The 1.10 factor on the platform's single wire RC estimate used during repair
  is our choice; the kit update states none.
- Two mutants survive within the bars: a bit of the CORDIC's last x update,
  which no output reads, and a scheduler counter that only moves when two events
  of one carrier meet in a cycle, which no run provokes.
- Hold at FF is +6.2 ps on the frozen block, on scan hops repaired with a 5 ps
  margin. A chip that times the block flat may see a little less.
- The macros' early clock of the plan is not built. The flow's own tree meets
  hold into the macros at sign-off.
- The bump array over the block is our assumption, written in
  `doc/integration.rst`. The block's share of the drop is 2.5%.
- Timing-dependent outcomes (records lost at a reset, the cut of an abandoned
  burst) are checked by rule, not bit for bit. The skew between two
  synchronizers at a core reset is covered only by the structure of the FIFO
  handshake.

## Using it

```
make ci          # what CI runs: sign-off of sources and bench, the flow through placement, equivalence, early checks
make             # the flow through placement
make final       # on to the routed block and its GDS
make views       # hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC
make signoff     # everything from a clean checkout: the whole sign-off, the own checks and the ECO's sign-off
make eco         # the kit update ECO on the frozen routed block
make eco-signoff # the ECO'd block's sign-off and its own checks
make bench       # the testbench runs on the RTL
make checks      # the project's own checks
```

`make ci` is the test command; `.ci/run` calls it.

The project needs the sign-off command `signoff`, which judges every result;
only its SIGNOFF PASS counts as signed off. It also needs the team's synthesis,
place-and-route, simulation and equivalence tools (`tools/README.rst` gives
their versions and which tool runs each step), OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, KLayout, Verilator, Icarus Verilog and Python 3.

## Documents

- `doc/plan.rst`: the specification of the implementation, with floorplan,
  clocking, budgets and the RTL freeze.
- `doc/interface.rst`: ports, formats, arithmetic and every case where requests
  meet, enough to verify from.
- `doc/integration.rst`: what the hub chip needs from each copy.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `tests/README.rst`: the own checks and their failing inputs.
- `eco/README.rst`: the kit update and how the ECO absorbs it.
- `runs/`: the runs table, a record of each run that decided something, and
  excerpts of the sign-off reports in `runs/signoff/`.
