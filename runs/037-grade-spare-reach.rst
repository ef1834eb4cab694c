037: the grade's spares at its own reach
========================================

Run 033 laid the grade's spare groups for 947 ps, because at the 35.9 um
reach that 833 ps gives the spare script had stopped (run 032)::

    [ERROR FLW-0054] no room for a spare group in the south band near x 2.6 um

A fix at the 40 um reach adds up to 95 ps, which 302 control registers of the
grade did not have, and the farthest register had its second group 39.8 um
away, 0.2 um inside the reach. No check held the count of 48.

Cause
-----

The south band's first slot stands at the core's west end (x = 2.7 um),
where FIFO macro 0 and its 3 um halo fill the band's whole height from x =
1.08 to 12.44 um. The rows start again in the gap between the two FIFO
macros, at x = 12.474 um, 11.4 um from the slot. A group may move at most
half an interval along its line, which is 11.85 um at the 40 um reach
(interval 23.7 um) and 9.98 um at 35 um (interval 19.95 um). At 40 um the
group just reached the gap, at 35 um it could not. Nothing else near the
slot holds a group: above the FIFO macros the band ends at the macro row's
halo.

The same rule has no margin in its worst case either. In a band h high with
groups p = r - h/2 apart, a register at the far edge beside one group has the
next one exactly at the reach r, so the run 033 figure of 39.8 um was the rule
working as designed.

Fix
---

- The grade's make sets ``SPARE_PASS_MACROS``, and a group that finds no room
  within half an interval may then move up to a whole interval along its line.
  The first south group goes into the FIFO gap at x = 14.1 um::

      [INFO FLW-0063] spare group of the south band near x 2.6 um moved past a macro to x 14.1 um

- The grade lays its groups for its own reach less a margin of 1 um
  (``SPARE_REACH_MARGIN``), 34 um, and the spare check holds every register's
  second group within 35 - 1 um.
- The spare check holds the configuration's group count (``SPARE_GROUPS``,
  60 for the grade and 48 for release 1.1's layout).

The released blocks set none of these variables. Their spare checks pass
unchanged on the existing builds (``build/flow`` placed and routed, the
ECO'd and the fixed DEF: 48 groups, second group at most 38.02 um of 40).

A first build with the grade's reach and no margin (35 um pitch rule) laid 58
groups, and its farthest register had the second group 34.51 um away, which
the check with 1 um in hand failed::

    FAIL: reach: register u_farrow.tag\[0\]\[15\]$_DFF_P_ has its second-nearest
    group spare_s04 at 34.51 um, beyond 34.0 um (reach 35.0 um less 1.0 um)

The second build, with the margin in the pitch, passed on the routed DEF::

    FIGURE spare_second_max_um 33.80
    FIGURE spare_reach_left_um 1.20 (reach 35.0 um less the farthest second group, at least 1.0 um)
    spare cell check: PASS, 60 groups, reach 35.0 um with 1.0 um in hand

=================================  =====================  =====================
Figure                             Run 033 (034's build)  Run 037
=================================  =====================  =====================
Reach, derived from                947 ps, 40 um          833 ps, 35 um
Pitch laid for                     40 um                  34 um
Groups (cells)                     48 (864)               60 (1,080)
Spare share of placed cells        1.74%                  2.17%
Nearest group, farthest register   28.51 um               24.41 um
Second group, farthest register    39.80 um               33.80 um
Reach left over                    0.20 um                1.20 um
Added wire delay of a fix at SS    up to 95 ps            up to 83 ps
Control endpoints short of it      302 (301 scheduler)    212 (211 scheduler)
Short of one net's share           15 (47.4 ps)           2 (41.7 ps)
Setup at SS, sign-off              +30.8 ps               +28.3 ps
Hold at FF, sign-off               +7.2 ps                +6.8 ps
=================================  =====================  =====================

The new bad inputs of the spare check failed as they must, on the grade's
placed DEF and on release 1.1's (``make check-spares-bad-inputs``)::

    removed_listed: fails, FAIL: count: the manifest holds 59 groups, and the configuration 60
    near_reach: fails, FAIL: reach: register u_window.g_previous\[0\].word\[40\]$_DFF_P_ has its
    second-nearest group spare_s05 at 33.80 um, beyond 33.3 um (reach 34.3 um less 1.0 um)

Sign-off's slack and electrical checks passed on the routed block
(``--only slack,electrical``), with the setup path in the scheduler as in run
033. The layout also carried run 038's grid. The control endpoints short of
a fix's delay were counted by ``scripts/path_classes.tcl`` on sign-off's SS
parasitics with ``CLASS_NEAR_PS`` at 83.3 and 41.7 ps. Not run here: the
grade's whole sign-off and its own checks.
