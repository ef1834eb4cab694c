# str_bank

`str_bank` is a 16-carrier burst symbol-timing recovery bank for a satellite
hub demodulator, built flat on ASAP7. It buffers each carrier's samples from
the channelizer in its own SRAM, estimates each burst's symbol timing from
its preamble (Oerder and Meyr), interpolates the symbols with a cubic Farrow
filter, marks the unique word and sends them to the burst decoder array
through a two-clock FIFO. It has 20 SRAM macros and about 50,000 placed
cells, and the hub chip places four copies.

The chip takes three configurations of one function, release 1.2's with the
rule for missing beats and for entries whose estimate 0 cannot come, P = 0
or any B below P (`doc/interface.rst`): the 1.056 GHz block `str_bank_fix2`,
built anew on the kit as updated in the frozen block's slot, the 1.2 GHz
grade `str_bank_1200` in the same slot, and the 20-carrier derivative
`str_bank_n20` in a slot of its own. The frozen block `str_bank` stays as
the baseline. All four are **signed off** (release 4.1): `make signoff` at
commit `3e96f44` gave SIGNOFF PASS for each under the release bars, and every
own check and acceptance run passed, with `signoff/pending` empty (run 052).

The hub chip takes four copies of `str_bank_fix2` for its 64 carriers, four
of `str_bank_1200` for its 2.4 GS/s variant, and four of `str_bank_n20` for
its 80-carrier variant. Their views are in `build/fix2/block/views`,
`build/grade_1200/views` and `build/n20/views`, and every mask of the three
is new in release 4.1 (`doc/integration.rst`, Release 4.1).

![Floorplan of the 1.056 GHz block](doc/fix2_floorplan.png)

*Floorplan of `str_bank_fix2` (run 051), 384.48 by 96.12 um: the macro row
of the 16 window buffers and the plan pair, the FIFO pair at the south-west,
the 142 pins of release 1.0's frame, the `core_clk` trunk and the 62 spare
groups (`make fix2-picture`). The grade keeps the same slot, and the
derivative's is in `doc/n20_floorplan.png`.*

## Targets

| Target | Specification's limit | 1.056 GHz block `str_bank_fix2` (runs 051 and 052) | 1.2 GHz grade (runs 051 and 052) | 20-carrier derivative (runs 051 and 052) | Where measured |
|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 947 ps (grade 833 ps), 28 ps uncertainty | +70.7 ps | +54.6 ps | +101.7 ps | sign-off slack |
| Decoder clock, setup at SS | 1,333 ps, 40 ps uncertainty | met | met | met | sign-off slack |
| Hold at FF (and every corner) | 8 ps uncertainty | +7.8 ps | +7.6 ps | +8.2 ps | sign-off slack |
| Input and output delays | 360 ps in, 600 ps out | met, model within 2.0 ps of flat | met, model within 1.9 ps of flat | met, model within 3.0 ps of flat | sign-off slack, own context check |
| Scan ports in shift mode | 4 ns tester budget | met | met | met | sign-off slack, shift mode |
| Scan pin to chain end | 160 um (ours, `doc/plan.rst`) | 110.6 um | 65.6 um | 120.8 um | own check `check-floorplan` |
| SLVT share | at most 28% of cells | 1.30% | 2.43% | 1.10% | own check `check-vt` |
| Static IR drop, each rail | 3% (block's share 2.5%) | 1.70% | 1.74% | 1.70% | sign-off ir and goals |
| Latency, last window sample to first FIFO write | at most 32 core cycles | 25 | 25 | 25 | own check `check-latency` |
| Output rate, fully booked plan | at least 0.5 symbols a cycle | 0.500 | 0.500 | 0.500 | bench `workload`, sign-off goals |
| Decoder acceptance | 70.4% of `dec_clk` (grade 80%) | 0.500 at 70.4% | 0.500 at 80% | 0.500 at 70.4% | own runs `make acceptance` |
| Die area, pins, macros | the slot of each | 36,956 um2, frame unchanged | 36,956 um2, frame unchanged | 45,497 um2, release 1.0's pin order, 24 macros | sign-off limits and goals, own checks `check-frame`, `check-pin-order` |
| Signal layers | M1 to M7 | met | met | met | sign-off routing |
| Banned instances | 0 | 0 | 0 | 0 | own check `check_banned.py` |

The drop takes the specification's SRAM power (2.0, 1.0 and 1.2 mW for the
window buffer, plan and FIFO macros, and 2.28, 1.14 and 1.37 mW for the
grade). Timing through the SRAMs, their power and the drop rest on
typical-only macro views, so they are estimates. The figures are run 051's
records, which run 052 repeated. `str_bank_fix2` has 49,597 placed
cells and 117.2 mW on the workload, against release 1.2's block's
53,252 and 117.0 mW. The grade and the derivative have 49,604 and
59,877 placed cells and 132.6 and 138.9 mW, against release
4.0's 50,382 and 60,938 and 132.6 and 138.9 mW. The frozen block's figures
are release 1.2's (`doc/releases.rst`).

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
| 3.3 | `3acfc89` | 047 | the grade and the derivative with the missing-beat fix, with release 1.2's three | `0494bd6` |
| 4.0 | `29a4dbf` | 049 | `str_bank_fix2` (the 1.056 GHz block built anew with the missing-beat rule), the grade and the derivative with the rule for entries without estimate 0, and the frozen block | `fb451e6` |
| 4.1 | `3e96f44` | 052 | `str_bank_fix2`, the grade and the derivative with the rule for entries with B = 0, each laid out anew, and the frozen block | this commit |

The kit update ECO (`str_bank_eco`) and the metal-only threshold fix
(`str_bank_fix1`) were the chip's 1.056 GHz views up to release 3.3. Their
scripts stay in `eco/` (`make eco`, `make fix1` and their views and
sign-off), outside `make signoff` and CI, and run at commit `3acfc89`.

## Building

```
make ci             # what CI runs: source and bench sign-off, flow through placement, equivalence, early checks, for the frozen block, str_bank_fix2, the grade and the derivative
make                # the flow through placement
make final          # on to the routed block and its GDS
make views          # the frozen block's views: GDS, LEF, Liberty, netlist, SPEF, SDC
make fix2-views     # the 1.056 GHz block's routed block and views, which the chip takes (fix2-place, fix2-final before it)
make fix2-signoff   # its sign-off and own checks
make signoff        # from an empty build folder: sign-off and own checks of all four configurations
make bench          # the testbench runs on the frozen RTL
make fix2-bench     # the testbench runs on the RTL of str_bank_fix2 and the grade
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

`signoff/pending` is empty. These weaknesses of release 4.1 are known;
those of earlier releases are in `doc/releases.rst`.

- The grade synthesizes at 870 ps, not at its 833 ps clock, so that its
  starting utilization stays within the floorplan check's point: 53.91%
  against 54.04% at 833 ps (run 051). It has 0.09 points left, so any logic
  added to the grade's outline needs area found elsewhere.
- `str_bank_fix2`'s worst slew is 312.4 ps against the 320 ps limit, on a
  write-data net of the window macros. The derivative's design repair aims
  10% under the limit since two such nets read 323.9 ps at sign-off (run
  051); `str_bank_fix2` and the grade repair to the limit itself.
- Against release 3.3 the grade has 2.2% and the derivative 5.4% more
  placed cells, while their hold buffers fell from 978 to 909 and from
  1,404 to 1,257 (run 051). The rise was not traced.
- `str_bank_fix2` lays the grade's spare rule, for a 35 um reach (62
  groups), because at its own 40 um reach the rule left a 31 um gap where a
  group moved off the FIFO macros (run 048). The rule itself is unchanged.
- Sign-off's mutant draw leaves two survivors in `str_bank_fix2` and in the
  grade (a CORDIC bit and carrier 0's `push_slot[1]`) and five in the
  derivative, none argued (run 051).
- The rule's case of a next burst that starts before a burst's last
  preamble round needs overlapping bursts of one carrier, which the plan
  forbids. No case holds it, so a mutant that drops it would survive.
- The last repair's estimate read the window macros' write-data pins up to
  54 ps above sign-off in release 3.3. This was not measured again.
- Chains ordered by clock leaves are longer than release 3.1's.
- Drop and power rest on the specification's SRAM power and one workload,
  and timing through the SRAMs on their typical-only views.
- The kit update ECO and the metal-only threshold fix are not built at this
  commit. They run at `3acfc89`.
- `make ci` passes 21 of 21 but takes 22.6 minutes alone from a fresh clone
  of `5feed84` with an empty HOME, over the 20 minutes that it aims at (17.7
  at `817c10a`; 20.9 beside the release run, run 052). The rise came with
  this release's builds and the case `empty_burst_next`, and was not traced
  step by step.

## Documents

- `doc/plan.rst`: the implementation's specification and budgets, the 1.2 GHz grade's and the 20-carrier derivative's among them
- `doc/interface.rst`: ports, formats and every case where requests meet
- `doc/integration.rst`: what the hub chip needs from each copy
- `doc/releases.rst`: releases 1.0 to 4.1 and the known weaknesses
- `doc/design_review.rst`: review findings and the runs that cover them
- `tests/README.rst`, `eco/README.rst`: own checks, the ECO and the fixes
- `runs/`: the runs table, run records and sign-off excerpts
