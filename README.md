# str_bank

`str_bank` is a 16-carrier burst symbol-timing recovery bank for a satellite
hub demodulator, built flat on ASAP7. It buffers each carrier's samples from
the channelizer in its own SRAM, estimates each burst's symbol timing from
its preamble (Oerder and Meyr), interpolates the symbols with a cubic Farrow
filter, marks the unique word and sends them to the burst decoder array
through a two-clock FIFO. It has 20 SRAM macros and about 50,000 placed
cells, and the hub chip places four copies. Release 1.2 runs at 1.056 GHz.
The 1.2 GHz grade (`str_bank_1200`, release 2.0) is the same function built
anew at 833 ps on the kit as updated, for the same slot. The 20-carrier
derivative (`str_bank_n20`, release 3.0) is the same function at 20
carriers and 1.056 GHz, for an 80-carrier hub, in a slot of its own with 24
macros. Release 3.2 recovers the area that the grade's and the derivative's
hold repair spent: each scan chain is ordered by clock leaves once the tree
is built, every stage estimates with the extraction rules, and both repair
hold with one 5 ps margin. All five configurations are **signed off**:
`make signoff` at commit `c8d10b7` gave SIGNOFF PASS for each under the
release bars, and every own check passed, with `signoff/pending` empty
(run 044).

![Floorplan of the 20-carrier derivative](doc/n20_floorplan.png)

*Floorplan of the 20-carrier derivative (run 043), 426.60 by 106.65 um: one
macro row of ten window pairs and the plan pair reaching both ends of the
core, the FIFO pair at the south-west, the pins in release 1.0's order, the
`core_clk` trunk and the 55 spare groups (`make n20-picture`). The 1.056 GHz
blocks and the grade keep the 384.48 by 96.12 um slot
(`doc/grade_floorplan.png`).*

## Targets

| Target | Specification's limit | 1.056 GHz block (release 1.2, runs 030 and 044) | 1.2 GHz grade (runs 043 and 044) | 20-carrier derivative (runs 043 and 044) | Where measured |
|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 947 ps (grade 833 ps), 28 ps uncertainty | +58.4 ps | +66.7 ps | +98.3 ps | sign-off slack |
| Decoder clock, setup at SS | 1,333 ps, 40 ps uncertainty | met | met | met | sign-off slack |
| Hold at FF (and every corner) | 8 ps uncertainty | +9.8 ps | +8.1 ps | +6.5 ps | sign-off slack |
| Input and output delays | 360 ps in, 600 ps out | met | met, model within 1.5 ps of flat | met, model within 3.0 ps of flat | sign-off slack, own context check |
| Scan ports in shift mode | 4 ns tester budget | met | met | met | sign-off slack, shift mode |
| Scan pin to chain end | 160 um (ours, `doc/plan.rst`) | 158.1 um | 57.5 um | 122.8 um | own check `check-floorplan` |
| SLVT share | at most 28% of cells | 0.91% | 1.56% | 1.27% | own check `check-vt` |
| Static IR drop, each rail | 3% (block's share 2.5%) | 2.26% | 1.78% | 1.89% | sign-off ir and goals |
| Latency, last window sample to first FIFO write | at most 32 core cycles | 25 | 25 | 25 | own check `check-latency` |
| Output rate, fully booked plan | at least 0.5 symbols a cycle | 0.500 | 0.500 | 0.500 | bench `workload`, sign-off goals |
| Decoder acceptance | 70.4% of `dec_clk` (grade 80%) | 0.500 at 70.4% | 0.500 at 80% | 0.500 at 70.4% | own runs `make acceptance` |
| Die area, pins, macros | the slot of each | 36,956 um2 | 36,956 um2, frame unchanged | 45,497 um2, release 1.0's pin order, 24 macros | sign-off limits and goals, own checks `check-frame`, `check-pin-order` |
| Signal layers | M1 to M7 | met | met | met | sign-off routing |
| Banned instances | 0 | 0 | 0 | 0 | own check `check_banned.py` |

The drop takes the specification's SRAM power (2.0, 1.0 and 1.2 mW for the
window buffer, plan and FIFO macros, and 2.28, 1.14 and 1.37 mW for the
grade). Timing through the SRAMs, their power and the drop rest on
typical-only macro views, so they are estimates. Run 044 rebuilt every
configuration from an empty build folder and repeated each recorded figure:
release 1.2's from runs 025 and 029, and the grade's and the derivative's
from run 043. Their hold repair now spends 909 and 1,442 buffers (0.093 and
0.123 a scan flop, against the frozen block's 0.425; were 3,913 and 5,751),
with 48,405 and 56,792 placed cells (were 52,152 and 62,056) and 132.3 and
138.7 mW on the workload (were 132.8 and 139.0).

## Releases

A release is named by the commit at which `make signoff` signed it off, and
`git checkout COMMIT && make signoff` rebuilds it from an empty build folder.
`doc/releases.rst` gives each release's changes and figures.

| Release | Signed off at | Run | Configurations | Last commit of the release |
|---|---|---|---|---|
| 1.0 | `e56ce86` | 023 | `str_bank`, `str_bank_eco` | `f5093d8` |
| 1.1 | `5229dd1` | 026 | `str_bank`, `str_bank_eco` (with spare cells) | `89d9971` |
| 1.2 | `2c45af8` | 030 | `str_bank`, `str_bank_eco`, `str_bank_fix1` (threshold fix) | `ea2d013` |
| 2.0 | `2b2ffc0` | 034 | `str_bank_1200` (1.2 GHz grade), with release 1.2's three | `4fd63a3` |
| 3.0 | `f62b51f` | 040 | `str_bank_n20` (20-carrier derivative), the grade with its own spares and M6 straps, with release 1.2's three | `5e90b7a` |
| 3.1 | `adaf2f3` | 042 | the grade and the derivative with scan chains stitched from their fixed pins, with release 1.2's three | `73e007d` |
| 3.2 | `c8d10b7` | 044 | the grade and the derivative with chains ordered by clock leaves and one hold margin, with release 1.2's three | this commit |

## Building

```
make ci             # what CI runs: source and bench sign-off, flow through placement, equivalence, early checks, the fix's, the grade's and the derivative's
make                # the flow through placement
make final          # on to the routed block and its GDS
make views          # the frozen block's views: GDS, LEF, Liberty, netlist, SPEF, SDC
make eco            # the kit update ECO on the frozen routed block
make eco-views      # the ECO'd block's views
make fix1           # release 1.2's metal-only threshold fix
make fix1-views     # the fixed block's views, which the chip takes
make signoff        # from an empty build folder: sign-off and own checks of all five configurations
make bench          # the testbench runs on the RTL
make checks         # the project's own checks on the frozen block
make acceptance     # the output acceptance runs of every configuration
make grade-views    # the 1.2 GHz grade's routed block and views (grade-place, grade-final before it)
make grade-signoff  # the grade's sign-off and own checks
make n20-views      # the 20-carrier derivative's routed block and views (n20-place, n20-final before it)
make n20-bench      # the derivative's testbench runs on its RTL
make n20-signoff    # the derivative's sign-off and own checks
make hold-table     # hold buffers by the endpoint they protect, frozen block, grade and derivative
```

`make ci` is the test command, and `.ci/run` calls it.

The project needs the sign-off command `signoff`, which judges every result.
Only its SIGNOFF PASS counts as signed off. It also needs the team's
synthesis, place-and-route, simulation and equivalence tools
(`tools/README.rst` gives their versions and which tool runs each step),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout, Verilator,
Icarus Verilog and Python 3.

## Open points

`signoff/pending` is empty. These weaknesses of release 3.2 are known;
those of earlier releases are in `doc/releases.rst`.

- Chains ordered by clock leaves are longer: 29,954 and 36,224 um of scan
  wire in the grade and the derivative (were 18,079 and 21,710), and 2.9%
  and 2.1% more routed wire. Power fell by only 0.3% and 0.2%.
- The last repair's estimate reads SRAM-input hold up to 63 ps, and up to
  7.1 ps where it binds, above sign-off; the 5 ps margin does not cover
  that class by correlation. No SRAM pin fails: the derivative's worst
  holds by +6.5 ps. The `in_data` port registers and the SRAM inputs still
  take about 170 to 180 and 220 to 450 hold buffers.
- If a carrier misses its second beat in the last round of a preamble, the
  RTL holds that burst, which has no estimate, as its head context until
  the next `ALIGN`, so the carrier's next burst never leaves, while the
  model drops only that burst. The interface requires two beats of every
  carrier in every round and states only that no word is written when the
  second is missing, so no case holds such a round, and the estimate's
  outcome is left open.
- Three of the derivative's mutants survive, each argued unreachable by
  legal input in `tests/README.rst`, but not shown so by an assertion.
- Drop and power rest on the specification's SRAM power and one workload,
  and timing through the SRAMs on their typical-only views.

## Documents

- `doc/plan.rst`: the implementation's specification and budgets, the 1.2 GHz grade's and the 20-carrier derivative's among them
- `doc/interface.rst`: ports, formats and every case where requests meet
- `doc/integration.rst`: what the hub chip needs from each copy
- `doc/releases.rst`: releases 1.0 to 3.2 and the known weaknesses
- `doc/design_review.rst`: review findings and the runs that cover them
- `tests/README.rst`, `eco/README.rst`: own checks, the ECO and the fix
- `runs/`: the runs table, run records and sign-off excerpts
