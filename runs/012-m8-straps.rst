011 and 012: frozen RTL and the M8 straps
=========================================

Run 011 rebuilt the frozen RTL from synthesis to GDS on the run 009 grid in
3.3 minutes with 8 threads: 44,033 cells and 9,852 registers from synthesis,
51,399 after routing, 0 router markers, flow slack +60.5 ps setup and +6.2 ps
hold. The flow's own drop estimate still put VDD at 3.00%.

Cause
-----

Run 009 left VDD at 3.19% at sign-off, all of it at the FIFO macro
u_egress.g_macro[0] in the south-west corner. Its nearest VDD bump column is
at x = 38.08 um, 30 um east of it, and the macro draws about 5 mW. We summed the
VDD current in run 009's current file across the line x = 20 um, south of the
macro row:

::

    M8  y = 10.98  1.915 mA
    M8  y = 20.98  2.059 mA
    M8  y = 30.98  1.939 mA
    M6  each strap 0.2 to 0.3 mA

Nearly all of the corner's current runs west along three 2 um M8 straps. At
0.4 ohm a square, 15 um of one strap is 3 ohm, so 2 mA drops about 6 mV
between x = 35 and x = 20 um, and as much again further west. The drop at the
corner is set by this lateral M8 path. The vias and the macro's own straps
matter far less.

Fix
---

M8 carries no signals, so its straps now stand 6 um apart instead of 10 um
(``flow/pdn.tcl``). They cover two thirds of the layer, against 40% before.
A first try with 2 um straps 0.5 um apart (80%) gave 35 router markers, one
per strap (Metal Spacing on M8), because M8 wires longer than 1 um need 1 um
of spacing (PDN-9521 warned of it). At 1 um the router is clean again.

The bump map is unchanged. Swapping the rails' columns or using a
checkerboard only moves the long path from VDD to VSS, because the FIFO macros
sit at the die's edge, 5 um from it.

Figures
-------

Sign-off on the routed block of run 012 (``--only grid,power,ir``):

::

    PASS  grid         7 of 7 items passed, 105 s
    PASS  power        4 of 4 items passed, 492 s
    pass drop/VDD 2.2289 % (at most 3), 15.6 mV at u_egress.g_macro[0].u_ram.u_macro (5.26, 15.024)
    pass drop/VSS 1.0779 % (at most 3), 7.54 mV at u_egress.g_macro[1].u_ram.u_macro (27.62, 15.024)

==================  ============  ============
Figure              Run 009       Run 012
==================  ============  ============
VDD drop            3.19%         2.23%
VSS drop            1.27%         1.08%
Power (TT)          116.4 mW      115.8 mW
Router markers      0             0
==================  ============  ============

Worst VDD drop per 32 by 24 um tile (mV, west on the left, south at the
bottom):

::

     1.8   1.4   2.0   2.7   2.8   3.2   4.4   4.9   4.7   3.0   2.3   2.3
     4.4   5.0   4.9   5.1   4.7   5.2   5.5   4.6   4.6   5.1   4.4   4.6
    11.6   5.6   2.9   2.8   1.6   3.1   2.6   2.2   2.7   2.8   2.7   3.3
    15.6   3.6   2.6   2.2   1.7   2.1   1.6   1.2   1.2   2.0   2.6   2.6

The corner is still the worst place on VDD, at 15.6 mV against 5.5 mV
elsewhere. The flow's slack after routing moved from +60.5 to +55.1 ps setup
and from +6.2 to +5.7 ps hold between runs 011 and 012, within the run to run
noise of placement. Run 009 was built from an older RTL, so its column compares the
grids only roughly. Macro power is the stated figure per macro, so the drop is
an estimate.
