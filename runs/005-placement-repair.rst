005: setup repair after placement
=================================

With the FIFO unit committed, the same synthesized netlist (43,838 cells)
placed at -15.7 ps (run 005) and, after the scan ports got their 100 ps
budget in ``func``, at -48.4 ps (run 006). Only the timing-driven placement
differed between the two. The flow had repaired slew and load after
placement, but not setup, so the result moved with each placement.

The worst path of run 006, at SS with ideal clocks:

::

    u_scheduler.credit_ok/QN          SDFHx2_SL        84.7
    load_slew6339/Y                   BUFx3      16    172.1
    ...                               (select, 12 levels)
    rebuffer3134/Y                    BUFx3_SL   28    563.7
    _55167_/Y                         OA332x2    20.7 fF   683.7
    _55175_/Y                         AND4x1     12.6 fF   807.0
    _55180_/Y                         OA211x2     5.9 fF   918.0
    u_scheduler.iss_tag[5]/D                               936.9
    slack                                                  -48.4

The last three gates form the 16-way select of the issued tag. Each drives a
single long wire at x1 drive, and together they take 354 ps. Sizing and
buffering mend that, so setup repair now follows detailed placement
(``flow/place_repair.tcl``); hold repair still waits for the clock tree.

==========================  ============  ============
Figure                      Run 006       Run 007
==========================  ============  ============
Setup WNS, SS, func         -48.4 ps      +57.2 ps
Setup TNS                   -48.4 ps      0
Placed cells                (not taken)   46,766
SLVT share                  (not taken)   1.2%
==========================  ============  ============

The repair resized 17,673 cells (6,391 up, 7,134 down, 4,148 Vt swaps),
removed 572 buffers, added 132, and rebuilt 1,098 cones of logic. The placed
netlist of run 007 was proved equal to the RTL (about 30 s), and the
flow and floorplan checks pass.

The worst paths of run 007 are the position update after a head change in
each carrier context of the scheduler (+57.2 ps, 25 levels) and the CORDIC
stage (+65.6 ps). The issue-tag select of run 006 is reported to the RTL
owners as the path with the least margin for the clock tree: credit flag, a
12-level select and a 16-way mux of tags spread over the south band in one
cycle.

The early sign-off checks on run 006's DEF passed (lock, placement taps,
exceptions, constrained, sdc); its verdict is SIGNOFF PARTIAL, the best an
early run gives.
