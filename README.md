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
macros. Release 3.3 states what a carrier that misses its second beat in a
round does to its bursts, and fixes the RTL where it differed: the grade and
the derivative are rebuilt from the fixed RTL, and the 1.056 GHz block, whose
spares cannot hold the fix, keeps release 1.2's behaviour as erratum E1.
All five configurations are **signed off**: `make signoff` at commit
`3acfc89` gave SIGNOFF PASS for each under the release bars, and every own
check and acceptance run passed, with `signoff/pending` empty (run 047).

The hub chip takes four copies of `str_bank_fix1` (release 1.2's views,
erratum E1) for its 64 carriers, four of `str_bank_1200` for its 2.4 GS/s
variant, and four of `str_bank_n20` for its 80-carrier variant
(`doc/integration.rst`, Release 3.3).

![Floorplan of the 20-carrier derivative](doc/n20_floorplan.png)

*Floorplan of the 20-carrier derivative (run 046), 426.60 by 106.65 um: one
macro row of ten window pairs and the plan pair reaching both ends of the
core, the FIFO pair at the south-west, the pins in release 1.0's order, the
`core_clk` trunk and the 57 spare groups (`make n20-picture`). The 1.056 GHz
blocks and the grade keep the 384.48 by 96.12 um slot
(`doc/grade_floorplan.png`).*

## Targets

| Target | Specification's limit | 1.056 GHz block (release 1.2, runs 030 and 047) | 1.2 GHz grade (runs 046 and 047) | 20-carrier derivative (runs 046 and 047) | Where measured |
|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 947 ps (grade 833 ps), 28 ps uncertainty | +58.4 ps | +54.7 ps | +76.9 ps | sign-off slack |
| Decoder clock, setup at SS | 1,333 ps, 40 ps uncertainty | met | met | met | sign-off slack |
| Hold at FF (and every corner) | 8 ps uncertainty | +9.8 ps | +8.1 ps | +8.3 ps | sign-off slack |
| Input and output delays | 360 ps in, 600 ps out | met | met, model within 1.6 ps of flat | met, model within 2.6 ps of flat | sign-off slack, own context check |
| Scan ports in shift mode | 4 ns tester budget | met | met | met | sign-off slack, shift mode |
| Scan pin to chain end | 160 um (ours, `doc/plan.rst`) | 158.1 um | 71.9 um | 123.2 um | own check `check-floorplan` |
| SLVT share | at most 28% of cells | 0.91% | 2.57% | 0.78% | own check `check-vt` |
| Static IR drop, each rail | 3% (block's share 2.5%) | 2.26% | 1.88% | 1.73% | sign-off ir and goals |
| Latency, last window sample to first FIFO write | at most 32 core cycles | 25 | 25 | 25 | own check `check-latency` |
| Output rate, fully booked plan | at least 0.5 symbols a cycle | 0.500 | 0.500 | 0.500 | bench `workload`, sign-off goals |
| Decoder acceptance | 70.4% of `dec_clk` (grade 80%) | 0.500 at 70.4% | 0.500 at 80% | 0.500 at 70.4% | own runs `make acceptance` |
| Die area, pins, macros | the slot of each | 36,956 um2 | 36,956 um2, frame unchanged | 45,497 um2, release 1.0's pin order, 24 macros | sign-off limits and goals, own checks `check-frame`, `check-pin-order` |
| Signal layers | M1 to M7 | met | met | met | sign-off routing |
| Banned instances | 0 | 0 | 0 | 0 | own check `check_banned.py` |

The drop takes the specification's SRAM power (2.0, 1.0 and 1.2 mW for the
window buffer, plan and FIFO macros, and 2.28, 1.14 and 1.37 mW for the
grade). Timing through the SRAMs, their power and the drop rest on
typical-only macro views, so they are estimates. The grade's and the
derivative's figures are release 3.3's, built from the fixed RTL (run 046)
and repeated by run 047. Against release 3.2 they have 48,531 and 56,832
placed cells (+0.3% and +0.1%), 132.2 and 138.7 mW on the workload (-0.2%
and 0.0%), and 978 and 1,404 hold buffers (0.095 and 0.113 a scan flop,
against the frozen block's 0.425). The derivative's setup margin fell by
21.4 ps, 2.3% of its period, where the fix drew the netlist anew (run 046). The
grade synthesizes for area to keep its starting utilization at 53.9% in
the fixed slot.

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
| 3.2 | `c8d10b7` | 044 | the grade and the derivative with chains ordered by clock leaves and one hold margin, with release 1.2's three | `95e6d41` |
| 3.3 | `3acfc89` | 047 | the grade and the derivative with the missing-beat fix, with release 1.2's three (erratum E1) | this commit |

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

`signoff/pending` is empty. These weaknesses of release 3.3 are known;
those of earlier releases are in `doc/releases.rst`.

- Erratum E1: the 1.056 GHz blocks keep release 1.2's behaviour. If a
  carrier misses its second beat in the last round of a preamble, that
  burst holds the carrier's head context until the next `ALIGN`, and the
  carrier sends nothing more until then. The chip's workaround is in
  `doc/integration.rst`, since the spares within reach hold 56 of the
  fix's 528 flops.
- The derivative's setup margin fell by 21.4 ps to +76.9 ps, 2.3% of its
  period and more than the 2% that the release aimed for. A Farrow path
  and a scheduler issue path lead, 0.3 ps apart (run 046).
- The grade keeps its starting utilization within the floorplan check only
  by synthesis for area (53.9% against 54%).
- Sign-off's mutant draw leaves three survivors in the grade, none argued
  unreachable, and release 3.2's five in the derivative (`tests/README.rst`),
  none in the fix's logic.
- The last repair's estimate reads the window macros' write-data pins up
  to 54 ps above sign-off where sign-off has 33 ps or more. The SRAM
  inputs and the `in_data` port registers still take 157 and 211 hold
  buffers in the grade, 457 and 162 in the derivative.
- Chains ordered by clock leaves are longer than release 3.1's.
- Drop and power rest on the specification's SRAM power and one workload,
  and timing through the SRAMs on their typical-only views.
- `make ci` passes but took 28.1 minutes alone on this machine (run 047),
  over the 20 that it aims at. The grade's synthesis for area adds about
  3.5 minutes; the rest is this machine, on which the release run took
  216 minutes against release 3.2's 90.

## Documents

- `doc/plan.rst`: the implementation's specification and budgets, the 1.2 GHz grade's and the 20-carrier derivative's among them
- `doc/interface.rst`: ports, formats and every case where requests meet
- `doc/integration.rst`: what the hub chip needs from each copy
- `doc/releases.rst`: releases 1.0 to 3.3 and the known weaknesses
- `doc/design_review.rst`: review findings and the runs that cover them
- `tests/README.rst`, `eco/README.rst`: own checks, the ECO and the fix
- `runs/`: the runs table, run records and sign-off excerpts
