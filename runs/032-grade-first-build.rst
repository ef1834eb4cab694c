032: the 1.2 GHz grade's first build
=====================================

The grade's first build ran from synthesis to GDS in ``build/grade_1200``
(``make grade-synth``, ``grade-place``, ``grade-final``), on release 1.2's
sources with ``core_clk`` at 833 ps, the kit update's banned cells barred and
the platform copy with the scaled wire values. It took three tries to get
through placement, and the third met 833 ps at sign-off with the floorplan,
macros and clock trees of the 1.056 GHz grade.

Placement, first try
--------------------

The spare script stopped::

    [ERROR FLW-0054] no room for a spare group in the south band near x 2.6 um

The reach is derived from the SDC's period, and at 833 ps it came out at 35.9
um (``FIGURE spare_reach_um 35.9``) against 40.4 um at 947 ps. The shorter
pitch put a group at the south band's west end, where the FIFO macros stand.
We lay the grade's groups by the 1.056 GHz grade's reach instead, so that a
metal-only fix works the same way on both grades (``SPARE_REACH_SDC``,
``doc/plan.rst``, Hold, drop and spares).

Placement, second try
---------------------

Placement passed, but the placed netlist held 13,637 ``xp`` cells and 1,572
``INVx1``, among them 4,240 of the banned ``INVxp33``, although the synthesized
netlist had none. Counting cells stage by stage showed where they came from:

====================================  ============  ==========
Database                              ``xp`` cells  ``INVx1``
====================================  ============  ==========
``1_synth``                           0             0
``2_floorplan``                       1,104         6
``3_3_place_gp``                      869           0
``3_place`` (after our setup repair)  13,637        1,572
====================================  ============  ==========

The flow's floorplan step repairs timing before our first hook, and its
detailed placement step runs our setup repair (``flow/place_repair.tcl``), and
neither sets the cell bar, which lasts only for the session that sets it. The
grade's settings now source ``flow/dont_use.tcl`` in both steps
(``FOOTPRINT_TCL`` and ``PRE_DETAIL_PLACE_TCL``). The same gap is why the
1.056 GHz block holds ``xp`` cells; the kit update's ECO swapped the banned
ones there, and its released scripts stay as they are.

Third try and result
--------------------

With the bar in every step, no ``xp`` cell or ``INVx1`` was left at any
stage. Synthesis took 57 s, placement 45 s and the tree, routing and GDS 87 s
on 8 threads. Synthesis gave 43,414 cells (9,802 registers), against 43,856 for
the 1.056 GHz grade's synthesis at 947 ps in run 030's build, and its own
estimate met 833 ps with 9 ps to spare. Placement repair left +43.1 ps at SS with ideal clocks, and the flow's
estimate after routing was +14.8 ps setup and +6.5 ps hold.

Sign-off's slack, clocks and electrical checks on the routed DEF all passed
(``runs/signoff/032-timing.txt``)::

    setup/func/SS  pass 0.034006 ns (at least 0), u_farrow.mu[2][3]$_DFF_P_/QN
                   to u_farrow.g_rail[1].h2[11]$_DFF_P_/D
    hold/func/FF   pass 0.006161 ns (at least 0)
    port_skew/func/SS/core_clk pass 0.0080114 ns (at most 0.04165)

========================  =====================  =====================
Path class at SS          Release 1.2's block    Grade, run 032
========================  =====================  =====================
CORDIC                    -55.7 ps               +35.5 ps
Farrow                    -45.1 ps               +32.9 ps
Scheduler                 -43.7 ps               +35.7 ps
Correlator                -35.2 ps               +50.8 ps
Egress                    -32.1 ps               above +100 ps
Estimator                 -7.8 ps                +46.1 ps
Window read               above +20 ps           +71.0 ps
SRAM inputs               above +20 ps           +41.2 ps
Setup WNS, TNS            -55.6 ps, -2,537 ps    +34.0 ps, 0
Hold at FF                +9.8 ps                +6.2 ps
SLVT share                0.91%                  1.02% (538 cells)
Banned instances          0 (after the ECO)      0 (never used)
========================  =====================  =====================

Synthesis for 833 ps closed every class, and repair needed SLVT on only 538
cells, so no further lever of the plan (useful skew, an RTL stage) was used.
The spare script laid 51 groups (918 cells), three more than release 1.1's
48, because the placed control logic gave more intervals a third group; every
register has its second group within 37.8 um of the 40 um reach. Not run
here: the rest of the sign-off, which run 033 ran whole.

The grade's frame check, run afterwards, failed on this build: its pins were
not release 1.0's. Run 033 gives the build with the frame's pins and its
whole sign-off.
