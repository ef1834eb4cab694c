008: clock tree, routing and sign-off timing
============================================

The placed design of run 007 went on through the clock tree, routing and
the final stage, to see what the later stages make of it. The tree is the
flow's own, with the macros' clock pins on it; the early macro clock of the
plan is not built yet.

Hold margin
-----------

The first tree run repaired hold with ``HOLD_SLACK_MARGIN`` of 20 ps. It
found 8,293 endpoints inside the margin and stopped at the repair's limit of
9,999 hold buffers, with some still inside it.

The worst endpoint before repair stood at -32.9 ps against the margin, and
the total of -3,046 ps over 8,293 endpoints means that most lay a fraction of
a picosecond inside the 20 ps margin. They are the scan hops, where one
flop's QN drives the next flop's SI directly. With a margin of 5 ps, the
flow's estimate then lying within a few picoseconds of sign-off's, 1,742
endpoints needed 2,989 buffers, and hold still passes at sign-off.

==========================  =============  =============
Figure                      Margin 20 ps   Margin 5 ps
==========================  =============  =============
Hold buffers                9,999 (limit)  2,989
Cells after the tree        57,479         50,469
Setup WNS, SS               +38.0 ps       +38.0 ps
Hold WNS, FF                +15.0 ps       +5.4 ps
==========================  =============  =============

Tree
----

=========  ==================  ========  ==============  =========
Clock      Latency             Skew      Slew at a flop  Wire
=========  ==================  ========  ==============  =========
core_clk   295.3 to 312.6 ps   17.3 ps   39.3 ps         23,779 um
dec_clk    88.2 to 95.4 ps     7.2 ps    31.9 ps         393 um
=========  ==================  ========  ==============  =========

Routing and final stage
-----------------------

- Global routing used 16.6% of the resources with no overflow, 503,782 um of
  wire. Detailed routing ended with 0 violations and 0 antenna violations.
- The final report stopped at first, because the platform gives M8 and M9 no
  resistance. ``flow/final_report.tcl`` sets the extraction
  rules' values, and the stage then passes.
- The final design holds 51,946 cells (taps, fill and macros aside), 2.3% of
  them SLVT.
- The flow's own drop analysis, fed at every M9 pin, reported a worst VDD drop
  of 49.7 mV (7.9% of 0.63 V) and a worst VSS rise of 36.8 mV. That is well
  over the 3% limit. It is not the sign-off figure (bump feed points, typical
  corner, the workload's activity), which was not run, but the grid needs
  work before sign-off.

Sign-off timing
---------------

``signoff run --only slack,electrical,crossings`` on the routed DEF, with
parasitics extracted afresh:

::

    PASS  crossings    5 of 5 items passed, 126 s
    PASS  electrical   13 of 13 items passed, 309 s
    PASS  slack        36 of 36 items passed, 311 s
    figures: period_ns=0.947 setup_slack_ns=0.054567 hold_slack_ns=0.003354

Setup slack at SS is +54.6 ps and hold slack +3.4 ps, in both modes. Paths
through the macros are estimates, since their timing views are typical only.

The power and drop checks (``--only power,ir``) on the same DEF, fed at the
bump points, gave 116.25 mW at the typical corner and failed the drop:

::

    PASS  power        4 of 4 items passed, 456 s
    FAIL  ir           0 of 2 items passed, 660 s
            fail drop/VDD: 7.372 % (at most 3), 51.6 mV at u_egress.g_macro[0].u_ram.u_macro (5.26, 15.024)
            fail drop/VSS: 4.934 % (at most 3), 34.5 mV at u_egress.g_macro[1].u_ram.u_macro (27.62, 15.024)

Run 009 takes up the grid. Not run: DRC and LVS, and the function group.

The layout and constraint checks on the same DEF
(``--only clocks,sdc,constrained,exceptions,placement,macros,grid,routing,antenna``)
all pass; ASAP7 has no antenna rules:

::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       15 of 15 items passed
    PASS  routing      6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    figures: die_area_um2=36956 core_area_um2=35923 cell_area_um2=7678.5 wire_length_um=4.0116e+05
