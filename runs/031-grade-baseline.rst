031: release 1.2's block at 833 ps
==================================

Before changing anything for the 1.2 GHz grade we timed release 1.2's fixed
routed block (``build/fix1``, the block that run 030 signed off) with the
grade's configuration: ``signoff/str_bank_1200.toml`` with ``-D`` naming the
fixed block's netlist, DEF and GDS, ``--only slack``. That is the grade's
constraints (``core_clk`` at 833 ps) and the kit update's extraction at SS, TT
and FF. ``scripts/path_classes.tcl`` then sorted the endpoints by path class
on the run's own SS parasitics.

::

    setup/func/SS  fail -0.055588 ns (at least 0), u_cordic.x[3][8]$_DFF_P_/QN
                   to u_cordic.y[4][19]$_DFF_P_/D; 161 of 21129 endpoints miss,
                   by 2.537 ns in all
    hold/func/FF   pass 0.00982 ns (at least 0)
    setup/func/FF  pass 0.26347 ns

====================  ==========  ========  ===========
Path class            Worst (ps)  Failing   TNS (ps)
====================  ==========  ========  ===========
CORDIC                -55.7       66        -1,285.1
Farrow                -45.1       12        -175.6
Scheduler             -43.7       80        -1,100.9
Correlator            -35.2       1         -35.2
Egress                -32.1       2         -58.6
Estimator             -7.8        11        -36.7
====================  ==========  ========  ===========

No path through a macro, and no port path, was within 20 ps of failing, and
hold held at every corner. The worst path is a CORDIC stage: 826 ps from the
clock pin to ``D`` through 24 gates, none of them an adder cell, as mapped
for 947 ps.
The class script counts an endpoint once in each class it matches, so its sum
(172) is a little above sign-off's 161. The excerpt with every slack item is
``runs/signoff/031-baseline.txt``.

The decision: every miss is logic depth in one unit, so the grade starts from
synthesis at 833 ps with SLVT allowed in repair, and keeps the floorplan, the
macro row and the SRAM clock tree (``doc/plan.rst``, 1.2 GHz grade). Not run
here: the other checks of the configuration, which need the grade's own
block.
