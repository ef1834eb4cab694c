# str_bank

`str_bank` is a 16-carrier burst symbol-timing recovery bank for a satellite
hub demodulator. It takes the channelizer's tagged stream of two complex samples
a cycle, writes each carrier's samples into its own window buffer, estimates each
burst's symbol timing from its preamble (Oerder and Meyr, with a leaky
integrator on long bursts), interpolates the burst's symbols with a cubic Farrow
filter, marks the unique word, and sends the symbols to the burst decoder array
through a two-clock FIFO. It is built flat on ASAP7 at 1.056 GHz, with 20 SRAM
macros and about 52,000 placed cells, and the hub chip places four copies.

![Floorplan of run 025 (commit e1206be): macro row between the two logic bands, FIFO pair at the south-west, pins, core_clk trunk and the 48 spare groups marked](doc/floorplan.png)

`make picture` draws this floorplan and the routed block (`doc/layout_routed.png`) from the routed DEF.

## Release 1.2

Release 1.2 changes one rule of the unique-word search: a threshold of 0 now
turns the search off, so a bank marks no hit after a core reset until a
`PARAMS` word sets a threshold (`doc/interface.rst`, Unique-word
correlator). Releases 1.0 and 1.1 marked every symbol from k = 16 as a hit
at a threshold of 0. Release 1.1's base layers are released, so the change
reaches the ECO'd block as a metal-only fix: five spare gates of one group
(`spare_n14`) are rewired in front of the hit register and 12 nets are routed
again, with no cell added, removed, moved or resized (`doc/plan.rst`,
Threshold fix; `eco/README.rst`). The frozen RTL and scripts are release
1.1's; `eco/fix1.patch` changes a copy of the RTL, model and bench, which is
the design of the fix's sign-off (`signoff/str_bank_fix1.toml`).

All three configurations are **signed off** for release 1.2: `make
signoff` at commit `2c45af8` rebuilt everything from an empty build folder,
the frozen block, the ECO and the threshold fix, and ran the whole sign-off
of `str_bank`, `str_bank_eco` and `str_bank_fix1` under the release bars
(`signoff run --release`). Each gave SIGNOFF PASS (30, 31 and 31 checks),
with every recorded figure repeated: the fix's against run 029, which
recorded them with `--record` in a run of its own. The project's own checks
passed for all three, the fix's 11 among them (run 030,
`runs/030-release-1.2.rst`). `signoff/pending` is empty. Figures in this
section are from run 030 unless a run is named.

![The threshold fix (run 028): the five used spares of group spare_n14 (top, highlighted) and the 12 nets whose pins changed (green) over the routed block, 13.6 by 11.7 um](doc/fix1_detail.png)

- Masks to make again: M2, M3, M4, V1, V2 and V3. No layer below the first
  metal changed (`make fix1-check-masks`, the mask list of the two GDS files).
- The fixed block's abstract, timing models and mode SDCs are byte for byte
  release 1.1's (compared by hand on run 030's build),
  and its ports time as release 1.1's in context. The spare list marks the
  five used spares; 47 of the 48 groups stay complete, and every register
  still has two of them within 40 um.
- The directed run `uw_threshold` fails on release 1.1's RTL and ECO'd
  netlist, with 872 hits at a threshold of 0 and no other difference, and
  passes on the changed copy and on the fixed netlist (`runs/027-threshold-case.rst`).

| Target | Limit | Fixed block | Where measured |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 947 ps, 28 ps uncertainty | +58.4 ps (hit register +78.9 ps, run 028) | sign-off slack |
| Decoder clock, setup at SS | 1,333 ps, 40 ps uncertainty | met | sign-off slack |
| Hold at FF (and every corner) | 8 ps uncertainty | +9.8 ps | sign-off slack |
| Input and output delays, scan ports | as release 1.1 | met, as release 1.1 in context | sign-off sdc, slack; own check `fix1-check-context` |
| Base layers, outline, pins, pin order, ports, clock tree | unchanged from release 1.1 | unchanged | sign-off frozen |
| Cells added, removed, resized, moved | 0 | 0 | sign-off goals |
| Nets rerouted | at most the 12 whose pins changed | 12 | sign-off goals |
| Layers below the first metal | unchanged | unchanged; 6 masks changed | own check `fix1-check-masks` |
| SLVT share | at most 28% of cells | 0.91% | own check `fix1-check-vt` |
| Static IR drop, each rail | 3% | 2.26% | sign-off ir |
| Latency, last window sample to first FIFO write | at most 32 core cycles | 25 | own check `fix1-check-latency` |
| Output rate, fully booked plan | at least 0.5 symbols a cycle | 0.500 | bench `workload`, sign-off goals |
| Signal layers | M1 to M7 | met | sign-off routing |
| Banned instances | 0 | 0 | own check `fix1-check-banned` |
| Threshold 0 turns the search off | no hit at threshold 0 | met | bench, gate-level simulation, `fix1-check-case` |

## Releases

Each release is named by the commit at which `make signoff` signed it off,
and `git checkout COMMIT && make signoff` rebuilds it from an empty build
folder. Later commits of a release changed only documents and run records.

| Release | Signed off at | Run | Configurations | Last commit of the release |
|---|---|---|---|---|
| 1.0 | `e56ce86` | 023 | `str_bank`, `str_bank_eco` | `f5093d8` |
| 1.1 | `5229dd1` | 026 | `str_bank`, `str_bank_eco` (with spare cells) | `89d9971` |
| 1.2 | `2c45af8` | 030 | `str_bank`, `str_bank_eco`, `str_bank_fix1` (threshold fix) | this commit |

## Release 1.1

Release 1.1 adds spare cells to the base layers, so that a fault found late
can be fixed by a change of metal and vias alone. The function, the RTL
(commit `f03d608`), the constraints, the macro and pin placement, the power
grid and the clock tree scripts are those of release 1.0; the trunk buffers
now take the site width and row height from the rows, which places them as
before (`doc/design_review.rst`, L8). Both configurations
are **signed off**: `make signoff` at commit `5229dd1` rebuilt everything
from an empty build folder and ran the whole sign-off of each configuration
under the release bars (`signoff run --release`), and both gave SIGNOFF PASS,
with every figure that run 025 had recorded repeated and the project's own
checks passing for both (run 026, `runs/026-release-run.rst`).
`signoff/pending` is empty.

- 48 spare groups of 18 cells, 864 spare cells in all (1.62% of the 53,252
  placed standard cells of the ECO'd block with the spares, without macros,
  fill, taps and decaps, by the ECO'd block's spare check in run 030), stand along both logic bands from end to end, more densely over
  control logic, and every register has two complete groups within 40 um
  (`doc/plan.rst`, Spare cells). Spares are no part of the function and are
  counted apart: the placed cell counts below leave them out.
- The views carry the spares and list them (`str_bank_spares.csv`), with each
  group's nearest clock and reset nets (`str_bank_spare_groups.csv`);
  `doc/integration.rst` says how a metal-only fix uses them.
- The outline, the pins and all 20 macros are as in release 1.0
  (`make check-frame`), and the kit-update ECO leaves every spare as it was
  (`make eco-check-spares`).

| Target | Limit | Frozen block | ECO'd block | Where measured |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 947 ps, 28 ps uncertainty | +98.6 ps | +58.4 ps | sign-off slack |
| Decoder clock, setup at SS | 1,333 ps, 40 ps uncertainty | met | met | sign-off slack |
| Hold at FF (and every corner) | 8 ps uncertainty | +6.4 ps | +9.8 ps | sign-off slack |
| Input delay from the channelizer | 360 ps | met | met | sign-off sdc, slack, context check |
| Output delay to the decoder array | 600 ps | met | met | sign-off sdc, slack, context check |
| Scan ports and `scan_en` in shift mode | 4 ns tester budget | met | met | sign-off slack, shift mode |
| SLVT share | at most 28% of cells | 0.92% | 0.91% | own check `check-vt` |
| Static IR drop, each rail | 3% | 2.26% VDD, 1.19% VSS | 2.26% VDD, 1.20% VSS | sign-off ir |
| Latency, last window sample to first FIFO write | at most 32 core cycles | 25 (30 port to port) | unchanged logic | own check `check-latency`; bench |
| Output rate, fully booked plan | at least 0.5 symbols a cycle | 0.500 | 0.500 | bench `workload`, sign-off goals |
| Utilization at the outline | 53% | 52.7% at synthesis, 56.6% routed | 57.1% routed | own check `check-floorplan`, sign-off placement |
| Outline fixed at RTL freeze | die at most 36,957 um2 | 36,956 um2 | 36,956 um2 | sign-off goals, own check `check-frame` |
| Signal layers | M1 to M7 | met | met | sign-off routing |
| Banned instances after the ECO | 0 | 8,892 | 0 | own check `check_banned.py` |
| Spare cells, two groups within 40 um of every register | 1% to 2% of placed cells | 864 (1.62% of the ECO'd block's cells, run 030), second group at most 38.0 um | unchanged by the ECO | own check `check-spares` |

Figures are from run 025, which run 026 repeated; `runs/025-release-1.1.rst`
gives which moved from release 1.0 and why. Other figures of the frozen block:
51,750 placed cells and 864 spare cells, 0 router markers, DRC with no marker
beyond a stock block's, LVS clean, port skew 13.8 ps, clock slew 27.8 ps at
TT, 116.4 mW on the workload at TT (99.9 mW of it in the SRAMs by sign-off's
power check), coverage 100% of lines and branches, mutants 28 of 30 and 20 of
20 in control logic, and the four release faults caught by the bench. Timing
through the SRAMs, their power and the drop rest on the kit's typical-only
macro views and the stated SRAM power, so they are estimates.

## Open points

Nothing is open in `signoff/pending`. These weaknesses are known and listed:

- The threshold fix's goal on rerouted nets has no margin: the router
  rewired exactly the 12 nets whose pins changed. A rerun that also moved a
  neighbour would fail the goal, and the stage itself only prints such
  nets.
- The hit register has no reset, so the fix stage cannot read its polarity
  from the netlist as it does the threshold registers'; equivalence with the
  changed copy proves it.
- Where a `PARAMS` or unique-word change meets a burst, the copy's bench
  accepts either setting's hit, switching once in k order. The window of
  settings that a record may use rests on the case's own lag (12 rounds, 60
  for bursts held by the output), and bursts are checked each on its own,
  not against each other.
- The copy's model still takes a configuration word in a dropped third beat,
  which the RTL drops; it warns, so no case holds one.
- The block ships no scan test patterns; the chip makes them, and must make
  them again on the fixed netlist, whose five used spares add faults that
  release 1.1's patterns do not test.

- Two mutants survive within the bars. A bit of the CORDIC's last x update
  is read by no output. The scheduler's `push_slot == 2` term on carrier 0
  needs a head context 128 rounds behind, which the overrun rule has already
  abandoned, so no run reaches it. A third, a `count != 0` term of the
  scheduler's free flag, was proved equivalent in run 021 but left undecided
  in a shorter run.
- The directed run `estimate_queue` makes two estimates of one carrier meet
  by an `out_ready` release chosen in simulation; a later timing change in the
  RTL could lose that meeting without failing the run.
- Hold at FF is +6.4 ps on the frozen block, on a scan hop repaired with a
  5 ps margin. A chip that times the block flat may see a few ps less.
- In release 1.0's build hold repair put delay cells before 48 SRAM input
  pins (112 on the stock tree); the early SRAM clock does not remove them all.
- The bump array over the block is our assumption, written in
  `doc/integration.rst`. The block's share of the drop is 2.5%.
- Timing-dependent outcomes (records lost at a reset, the cut of an abandoned
  burst) are checked by rule, not bit for bit. The skew between two
  synchronizers at a core reset is covered only by the structure of the FIFO
  handshake.
- The RTL changed after the freeze (commit `f03d608`), because the new
  directed run `dense_walk` failed on it (`doc/plan.rst`, RTL freeze).
- The spares' 40 um reach holds for a fix that taps a register or a gate no
  weaker than the spares. A fix that must drive from a weak gate (an `xp33`
  cell) reaches 16 um for the same delay, or needs the slack.
- Only four groups, at the west end, have a `dec_clk` leaf within the reach,
  and the reset tree lies up to 65 um from the east-end groups; a fix there
  times its reset leg on its own (`doc/plan.rst`, Flops in use).
- The reach is held on registers. The south-east corner of the core, where
  no register stands, has its second group 40.6 um away.
- The sign-off command refuses `--record` in a release run, so the figures
  that the release run compares were recorded by whole runs of their own on
  run 025's build, which run 026 repeated.

## Release 1.0

Release 1.0 handed the ECO'd block to chip integration. `git checkout
e56ce86 && make signoff` rebuilds it and signs it off as it was (Releases
above). Both configurations are **signed off**: `make
signoff` at commit `e56ce86` rebuilt everything from an empty build folder and ran the whole sign-off of each configuration under the
release bars (`signoff run --release`), and both gave SIGNOFF PASS, 30 and 31
checks, with every recorded figure repeated (run 023; run 022 at commit
`1e10058` before it, `runs/022-release.rst`). The project's own checks pass
for both. `signoff/pending` is empty. Commits after `e56ce86` up to `f5093d8`
changed only documents and run records.

- The frozen block is the RTL of commit `f03d608` through synthesis, layout and
  sign-off (`signoff/str_bank.toml`). It is the baseline.
- The ECO'd block is the frozen routed block after the late kit update
  (`signoff/str_bank_eco.toml`, `eco/`). The chip takes its views
  (`make eco-views`, `doc/integration.rst`).

| Target | Limit | Frozen block | ECO'd block | Where measured |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 947 ps, 28 ps uncertainty | +75.2 ps | +62.9 ps | sign-off slack |
| Decoder clock, setup at SS | 1,333 ps, 40 ps uncertainty | met | met | sign-off slack |
| Hold at FF (and every corner) | 8 ps uncertainty | +5.1 ps | +8.6 ps | sign-off slack |
| Input delay from the channelizer | 360 ps | met | met | sign-off sdc, slack, context check |
| Output delay to the decoder array | 600 ps | met | met | sign-off sdc, slack, context check |
| Scan ports and `scan_en` in shift mode | 4 ns tester budget | met (`scan_en` +4.86 ns setup, +28 ps hold) | met | sign-off slack, shift mode |
| SLVT share | at most 28% of cells | 0.62% | 0.61% | own check `check-vt` |
| Static IR drop, each rail | 3% | 2.26% VDD, 1.49% VSS | 2.26% VDD, 1.30% VSS | sign-off ir |
| Latency, last window sample to first FIFO write | at most 32 core cycles | 25 (30 port to port) | unchanged logic | own check `check-latency`; bench |
| Output rate, fully booked plan | at least 0.5 symbols a cycle | 0.500 | 0.500 | bench `workload`, sign-off goals |
| Utilization at the outline | 53% | 52.7% at synthesis, 56.3% routed | 56.9% routed | own check `check-floorplan`, sign-off placement |
| Outline fixed at RTL freeze | die at most 36,957 um2 | 36,956 um2 | 36,956 um2 | sign-off goals |
| Signal layers | M1 to M7 | met | met | sign-off routing |
| Banned instances after the ECO | 0 | 9,031 | 0 | own check `check_banned.py` |

The frozen figures are from run 021 and the ECO'd ones from run eco-003, both
on the build of commit `2eb54d1`, which runs 022 and 023 repeated exactly from
an empty build folder (`runs/runs.csv`, `runs/signoff/`). Other figures of the frozen block: 52,043 placed cells,
0 router markers, DRC with no marker beyond a stock block's, LVS clean, port
skew 18.7 ps, clock slew 23.4 ps at TT, 116.2 mW on the workload at TT (99.9
mW of it in the SRAMs by sign-off's power check), coverage 100% of lines and branches,
mutants 28 of 30 and 20 of 20 in control logic, and the four release faults
caught by the bench. Timing through the SRAMs, their power and the drop rest on
the kit's typical-only macro views and the stated SRAM power, so they are
estimates.

The clock tree is designed (`flow/clock_tree.tcl`, `flow/sram_clock.tcl`,
`doc/plan.rst`): a kept trunk from the west pin to the centre, a balanced tree
below it, and an SRAM tree of its own that clocks every SRAM 84 to 100 ps
ahead of its registers at SS. `make check-clock-tree` measures it; the chip's
figures are in `doc/integration.rst`.

## Using it

```
make ci          # what CI runs: sign-off of sources and bench, the flow through placement, equivalence, early checks, the fix's bench
make             # the flow through placement
make final       # on to the routed block and its GDS
make views       # the frozen block's views: GDS, LEF, Liberty, netlist, SPEF, SDC
make eco         # the kit update ECO on the frozen routed block
make eco-views   # the ECO'd block's views
make fix1        # release 1.2's metal-only threshold fix on the ECO'd routed block
make fix1-views  # the fixed block's views, which the chip takes
make signoff     # everything from an empty build folder: the three configurations' sign-off and every own check
make bench       # the testbench runs on the RTL
make checks      # the project's own checks on the frozen block
```

`make ci` is the test command; `.ci/run` calls it.

The project needs the sign-off command `signoff`, which judges every result;
only its SIGNOFF PASS counts as signed off. It also needs the team's synthesis,
place-and-route, simulation and equivalence tools (`tools/README.rst` gives
their versions and which tool runs each step), OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, KLayout, Verilator, Icarus Verilog and Python 3.

## Documents

- `doc/plan.rst`: the specification of the implementation, with floorplan,
  clock tree, spare cells, budgets and the RTL freeze.
- `doc/interface.rst`: ports, formats, arithmetic and every case where requests
  meet, enough to verify from.
- `doc/integration.rst`: what the hub chip needs from each copy, the check
  of the timing model in context, and how a metal-only fix uses the spares.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `tests/README.rst`: the own checks and their failing inputs;
  `tests/faults/README.rst`: the release faults.
- `eco/README.rst`: the kit update and how the ECO absorbs it, and the
  threshold fix of release 1.2.
- `runs/`: the runs table, a record of each run that decided something, and
  excerpts of the sign-off reports in `runs/signoff/`.
