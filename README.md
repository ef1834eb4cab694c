# str_bank

`str_bank` is a 16-carrier burst symbol-timing recovery bank for a satellite
hub demodulator, built flat on ASAP7. It buffers each carrier's samples from
the channelizer in its own SRAM, estimates each burst's symbol timing from
its preamble (Oerder and Meyr), interpolates the symbols with a cubic Farrow
filter, marks the unique word and sends them to the burst decoder array
through a two-clock FIFO. It has 20 SRAM macros and about 50,000 placed
cells, and the hub chip places four copies. Release 1.2 runs at 1.056 GHz.
The 1.2 GHz grade (`str_bank_1200`, release 2.0) is the same function built
anew at 833 ps on the kit as updated, for the same slot. All four
configurations are **signed off**: `make signoff` at commit `2b2ffc0` gave
SIGNOFF PASS for each under the release bars (run 034).

![Floorplan of the 1.2 GHz grade](doc/grade_floorplan.png)

*Floorplan of the 1.2 GHz grade (run 033), 384.48 by 96.12 um: the macro row
between the logic bands, the FIFO pair at the south-west, the pins as
release 1.0 placed them, the `core_clk` trunk and the 48 spare groups. The
1.056 GHz blocks have the same outline, pins and macros (`make
grade-picture`).*

## Targets

| Target | Specification's limit | 1.056 GHz block (release 1.2, runs 030 and 034) | 1.2 GHz grade (release 2.0, runs 033 and 034) | Where measured |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 947 ps (grade 833 ps), 28 ps uncertainty | +58.4 ps | +30.8 ps | sign-off slack |
| Decoder clock, setup at SS | 1,333 ps, 40 ps uncertainty | met | met | sign-off slack |
| Hold at FF (and every corner) | 8 ps uncertainty | +9.8 ps | +7.2 ps | sign-off slack |
| Input and output delays | 360 ps in, 600 ps out | met | met | sign-off slack, own context check |
| Scan ports in shift mode | 4 ns tester budget | met | met | sign-off slack, shift mode |
| SLVT share | at most 28% of cells | 0.91% | 0.58% (287 cells) | own check `check-vt` |
| Static IR drop, each rail | 3% (block's share 2.5%) | 2.26% | 2.46% | sign-off ir and goals |
| Latency, last window sample to first FIFO write | at most 32 core cycles | 25 | 25 | own check `check-latency` |
| Output rate, fully booked plan | at least 0.5 symbols a cycle | 0.500 | 0.500 | bench `workload`, sign-off goals |
| Die area, pins, macros | the 1.056 GHz grade's slot | 36,956 um2 | 36,956 um2, frame unchanged | sign-off goals, own check `check-frame` |
| Signal layers | M1 to M7 | met | met | sign-off routing |
| Banned instances | 0 | 0 | 0 | own check `check_banned.py` |

Run 034 rebuilt every configuration from an empty build folder and repeated
each recorded figure: the fixed block's from run 029 and the grade's from
run 033, its own `--record` run. The drop takes the specification's SRAM power (2.0, 1.0 and 1.2 mW for the window buffer, plan
and FIFO macros, and 2.28, 1.14 and 1.37 mW for the grade). Timing through
the SRAMs, their power and the drop rest on typical-only macro views, so they
are estimates.

## Releases

A release is named by the commit at which `make signoff` signed it off, and
`git checkout COMMIT && make signoff` rebuilds it from an empty build folder.
`doc/releases.rst` gives each release's changes and figures.

| Release | Signed off at | Run | Configurations | Last commit of the release |
|---|---|---|---|---|
| 1.0 | `e56ce86` | 023 | `str_bank`, `str_bank_eco` | `f5093d8` |
| 1.1 | `5229dd1` | 026 | `str_bank`, `str_bank_eco` (with spare cells) | `89d9971` |
| 1.2 | `2c45af8` | 030 | `str_bank`, `str_bank_eco`, `str_bank_fix1` (threshold fix) | `ea2d013` |
| 2.0 | `2b2ffc0` | 034 | `str_bank_1200` (1.2 GHz grade), with release 1.2's three | this commit |

## Building

```
make ci             # what CI runs: source and bench sign-off, flow through placement, equivalence, early checks, the fix's and the grade's
make                # the flow through placement
make final          # on to the routed block and its GDS
make views          # the frozen block's views: GDS, LEF, Liberty, netlist, SPEF, SDC
make eco            # the kit update ECO on the frozen routed block
make eco-views      # the ECO'd block's views
make fix1           # release 1.2's metal-only threshold fix
make fix1-views     # the fixed block's views, which the chip takes
make signoff        # from an empty build folder: sign-off and own checks of all four configurations
make bench          # the testbench runs on the RTL
make checks         # the project's own checks on the frozen block
make grade-place    # the 1.2 GHz grade through placement
make grade-final    # the grade's routed block and GDS
make grade-views    # the grade's views
make grade-signoff  # the grade's sign-off and own checks
make grade-checks   # the grade's own checks
```

`make ci` is the test command, and `.ci/run` calls it.

The project needs the sign-off command `signoff`, which judges every result.
Only its SIGNOFF PASS counts as signed off. It also needs the team's
synthesis, place-and-route, simulation and equivalence tools
(`tools/README.rst` gives their versions and which tool runs each step),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout, Verilator,
Icarus Verilog and Python 3.

## Open points

- Nothing is open in `signoff/pending`. The 1.2 GHz grade's known
  weaknesses:
  - At 833 ps a spare fix at the full 40 um reach (up to 95 ps) does not fit
    302 control registers, 301 of them in the scheduler, and 15 lack even one
    net's 47 ps. Such a fix must take a nearer group.
  - Its drop (2.46%) is 0.04% under the block's share, and the chip must hold
    its 0.5% at 14% more current.
  - The decoder must accept 80% of `dec_clk` cycles. No bench run holds
    `out_ready` near that rate, because the testbench is locked for this job.
  - The spare rule gave 48 groups on this placement and 51 on run 032's; no
    check holds the count. The farthest register has its second group 39.8
    um away, within the 40 um reach by 0.2 um.
- The known weaknesses of releases 1.0 to 1.2, given in full in
  `doc/releases.rst`:
  - The threshold fix's rerouted-net goal has no margin, and the hit
    register's polarity is proved only by equivalence.
  - The copy's bench accepts either setting's hit where a configuration
    change meets a burst, and its model still takes a dropped third beat.
  - The chip must make scan patterns again for the fixed netlist.
  - Two mutants survive, `estimate_queue` rests on a meeting chosen in
    simulation, and timing-dependent outcomes are checked by rule.
  - Hold at FF is +6.4 ps on the frozen block, delay cells remain before 48
    SRAM input pins, and the bump array is our assumption.
  - The spares' 40 um reach assumes a driver no weaker than a spare, and
    only four groups reach a `dec_clk` leaf.
  - The RTL changed after the freeze (commit `f03d608`), and sign-off
    refuses `--record` in a release run.

## Documents

- `doc/plan.rst`: the implementation's specification and budgets, the 1.2 GHz grade's among them
- `doc/interface.rst`: ports, formats and every case where requests meet
- `doc/integration.rst`: what the hub chip needs from each copy
- `doc/releases.rst`: releases 1.0 to 2.0 and the known weaknesses
- `doc/design_review.rst`: review findings and the runs that cover them
- `tests/README.rst`, `eco/README.rst`: own checks, the ECO and the fix
- `runs/`: the runs table, run records and sign-off excerpts
