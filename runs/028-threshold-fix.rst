028: the threshold fix on release 1.1's ECO'd block
===================================================

The fix stage (``make fix1``, ``eco/fix1.tcl`` at commit ``c651207``) ran on
release 1.1's ECO'd routed database, rebuilt from committed files, in 24 s
on 4 threads. It found the logic, the polarity and the group by query and
printed them:

::

    FIX hit register u_correlator.out_hit$_DFF_P_ (SDFHx3_ASAP7_75t_L) at 245.9 81.9 um
    FIX hit driver remap7896/Y (AO21x1_ASAP7_75t_SL) on net _43120_
    FIX reset stage QN at 1: threshold D inputs 0 0 0 0 0
    FIX threshold registers store threshold, so QN carries ~threshold
    FIX hit register D before: setup 96.7 ps at SS, hold 38.1 ps at FF
    FIX the hit bit's next endpoints: {u_egress.g_macro[0].u_ram.u_macro/wdata_in[56]} ...
    FIX group spare_n14: 7.1 um from the hit path's farther end, reach 40.0 um
    FIX spare_n14_and2 (AND2x2_ASAP7_75t_L): A=_43120_, B=fix1_nonzero -> fix1_hit_d
    FIX nets whose pins changed: 12 (...)
    FIX hit register D at global route: setup 63.9 ps at SS, hold 44.0 ps at FF
    FIX other nets rerouted: 0
    FIX hit register D after: setup 66.8 ps at SS, hold 43.3 ps at FF (before 96.7, 38.1)
    FIX wire added: 42.3 um

The detailed router left one violation after its first pass and none after
the second, and the route finish step found nothing to mend. No cell was
added, removed, moved or resized, and the router rewired no net beyond the
12 whose pins changed, by the script's own comparison of every net's wiring
and by sign-off's ``nets_rerouted``. The script's timing (its own extraction
with the kit update's rules) reads the hit path 12 ps tighter than
sign-off's, which gives +108.4 ps before and +78.9 ps after at SS, and hold
+38.0 and +41.7 ps at FF (``doc/plan.rst``, Threshold fix).

Sign-off
--------

A whole run of ``signoff/str_bank_fix1.toml`` (without ``--release``) on
this build passed 30 checks in 32 minutes on 8 cores and failed only
``record``, because ``runs/signoff.csv`` had no row for the configuration yet
(``runs/signoff/028-summary.txt``). The frozen table found the base layers,
outline, pins, pin order, ports and clock tree unchanged against release
1.1's ECO'd DEF, and the goals held cells added, removed, resized and moved at
0 and rerouted nets at 12 of 12. Equivalence with the changed copy's
synthesized netlist passed, as did the RTL comparison, gate-level simulation
of every bench run, DRC, LVS, drop and the five faults. Block timing did not
move: setup +58.4 ps at SS and hold +9.8 ps at FF, as release 1.1's ECO'd
block.

=====================================  ================  ================
Figure                                 Release 1.1 ECO   Release 1.2 fix
=====================================  ================  ================
Setup, worst at SS                     +58.4 ps          +58.4 ps
Hold, worst at FF                      +9.8 ps           +9.8 ps
Hit register ``D``, setup at SS        +108.4 ps         +78.9 ps
Hit register ``D``, hold at FF         +38.0 ps          +41.7 ps
Placed cells (with the spares)         53,252            53,252
Power on the workload at TT            116.96 mW         116.96 mW
Wire length                            392,635 um        392,677 um
Masks changed (mask list)              reference         M2 M3 M4 V1 V2 V3
=====================================  ================  ================

``make fix1-checks`` then passed all 11 own checks of the fixed block in
7 minutes:

========================================  ======================================
Own check                                 Fixed block
========================================  ======================================
Banned instances                          0
SLVT share                                0.91%
Outline, pins and macros as release 1.0   0 changes
Spare cells with the used list            pass, 5 used, 47 of 48 groups complete,
                                          no register short of two in reach
Scan shift, 16 chains                     pass, 9,802 flops
Four-state runs                           pass (copy's RTL, netlist, shift)
Latency on the copy's RTL                 25 cycles
Clock tree with the scaled rules          pass at SS and FF
Model in context                          pass, every port group as release 1.1
Mask list                                 pass, M2 M3 M4 V1 V2 V3, no base layer
``uw_threshold`` on the fixed netlist     pass, 2,360 records, 0 failures
========================================  ======================================

The bench used here was the copy's bench of commit ``d9f72f6``; the review
(``doc/design_review.rst``, threshold fix review) changed the copy's model
and bench after this run, so the record runs come from a later build.
