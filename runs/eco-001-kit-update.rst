ECO 001: kit update on the frozen routed block
==============================================

The kit update bans inverters and buffers below x2 and the adders, and
raises unit wire capacitance by 10% on M1 to M3 and 6% on M4 to M7. We ran
the ECO of ``eco/`` on a copy of the frozen block of run 013 (RTL commit
52a2575), which had passed the whole sign-off at +58.7 ps setup and +6.2 ps
hold.

Cause
-----

``eco/kit_update.py`` derived 27 banned cells from the Liberty files of the
three flavours (INVxp33, INVxp67, INVx1, HB1xp67 to HB4xp67, HAxp5 and FAx1 in
L, R and SL). The frozen block holds 8,788 of them:

::

    INVxp33_ASAP7_75t_L        6001
    INVx1_ASAP7_75t_L          1790
    INVxp67_ASAP7_75t_L        818
    HB1xp67_ASAP7_75t_L        160
    INVx1_ASAP7_75t_SL         7
    INVxp33_ASAP7_75t_SL       5
    HB2xp67_ASAP7_75t_L        4
    INVxp67_ASAP7_75t_SL       2
    HB1xp67_ASAP7_75t_SL       1
    FIGURE banned_instances 8788

No adder is among them, because synthesis already left the adder cells
unmapped. Under the scaled rules alone, before any change, sign-off timing
of the frozen block fell from +58.7 ps to +53.6 ps of setup slack, and hold
stayed at +6.2 ps.

Fix
---

Every banned instance was swapped in place to ``INVx2`` or ``BUFx2`` of its
flavour. The swaps took setup slack from +43.6 ps to +42.1 ps at the router,
because each INVx2 loads its driver more, and hold from +6.7 ps to +3.0 ps,
because the HB cells had been hold delays. Repair then resized one driver for
slew (5.2 ps over its 320 ps limit under the scaled rules), added 937
``BUFx2`` hold buffers and resized 442 cells. With every unchanged cell locked,
legalization moved changed cells by 2.9 um at most, and 19,537 nets were
routed again. The router ended with 0 markers in 10 s.

::

    ECO swapped 8788 banned instances
    [INFO RSZ-0032] Inserted 937 hold buffers.
    ECO changed 10154 cells, moved 0 unchanged cells, rerouting 19537 nets
        Completing 100% with 0 violations.
    worst slack max 41.5
    worst slack min 9.9

Figures
-------

Sign-off timing with the scaled rules at every corner. The frozen column
comes from ``--only slack,electrical`` on the frozen DEF, and the ECO column
from ``--only logic,timing,layout`` on the ECO'd DEF.

=============================  ===============  ===============
Figure                         Frozen block     After the ECO
=============================  ===============  ===============
Banned instances               8,788            0
Setup slack, SS                +53.6 ps         +48.2 ps
Hold slack, FF                 +6.2 ps          +9.8 ps
Cells (taps, fill aside)       51,077           51,994
Cell area                      7,635 um2        7,845 um2
SLVT share                     0.8%             0.77%
VDD drop                       2.23%            2.23%
Power                          115.8 mW         116.3 mW
Router markers                 0                0
=============================  ===============  ===============

The frozen check passed on outline, pins, pin order, ports and logic (5 of
5), and in a run of that check alone with the clock tree added (6 of 6). It
counted 937 cells added, 0 removed, 9,217 resized, 5,808 moved and 16,657
nets rerouted.

::

    PASS  frozen       5 of 5 items passed, 231 s
    PASS  equiv        6 of 6 items passed, 352 s
    PASS  slack        36 of 36 items passed, 610 s
    PASS  ir           2 of 2 items passed
    SIGNOFF PARTIAL str_bank_eco (not signed off): 20 passed; not applicable: antenna

Open
----

The partial run left out the bench, gate simulation, coverage, mutants, DRC
and LVS. The whole run on the ECO'd block is in ``eco-002``.
