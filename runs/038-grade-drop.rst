038: the grade's drop at the FIFO corner
========================================

Run 033 measured the grade's static drop at 2.46% on VDD, 0.04% under the
block's 2.5% share, with the 1.056 GHz grade's grid. Sign-off's drop map of
that build (run 034's rebuild, ``ir/VDD.voltage.csv``) peaks in the
south-west corner::

    17.2 mV  u_egress.g_macro[0].u_ram.u_macro  (5.3, 15.0)
    16.1 mV  sram_clk_dec_buffer                 (19.8, 26.7)
    13.1 mV  rows in the gap between the FIFO macros, y = 1.35

Everywhere east of x = 36 um the drop stays under 8 mV. VSS peaked at 1.19%.

Cause
-----

The first VDD bumps stand at x = 35 and 41 um (the first VSS bumps at 10 and
16 um, over the corner). West of them VDD arrives only sideways on the five
M8 straps of the south band, each 2 um wide, at M8's 0.401 ohm a square. The
current report gives 14.7 mA on those straps at x = 34 um, and the product of
current and strap resistance along the strap at y = 15 um adds up to 12.8 mV
between x = 34 and 4 um, three quarters of the peak. M8 is full (2 um
straps, 1 um apart, the widest that pdngen draws), and M9 and its feed points
are the chip's bump interface, so the lateral path must grow on another
horizontal layer.

Fix
---

The grade's settings set ``PDN_SOUTH_VDD_STRAPS = 6``, and ``flow/pdn.tcl``
then adds VDD-only straps on M6 at two offsets in each 5.4 um pitch, six at
each, between the existing M6 pairs: twelve straps of 0.544 um (M6's widest)
from y = 3.6 to 32.4 um, the length of the core. They meet the M7 straps
every 10.8 um and the M5 straps, so they carry VDD west beside M8 and feed the
rows and the FIFO macros' M5 straps on the way. The released blocks do not
set the variable, and their grid is unchanged.

Global routing lost 10% of M6's resources (578,102 to 518,589) and used
24.1% of what was left. It ended with 3 overflowing gcell edges and the
tightest area over FIFO macro 1 at 103%. Detailed routing finished with no
violation.

==========================  ======================  ======================
Figure                      Run 033 (run 034)       Run 038
==========================  ======================  ======================
Drop, VDD                   2.46%, 17.2 mV          1.75%, 12.2 mV
Drop, VSS                   1.19%, 8.35 mV          1.19%, 8.34 mV
Worst VDD point             FIFO macro 0            ``sram_clk_dec_buffer``
FIFO macro 0, VDD           17.2 mV                 11.7 mV
Power on the workload, TT   132.4 mW                132 mW
M6 resources, global route  578,102                 518,589
Setup at SS, hold at FF     +30.8 ps, +7.2 ps       +28.3 ps, +6.8 ps
==========================  ======================  ======================

``signoff run signoff/str_bank_1200.toml --only grid,ir`` passed on the
routed block (``build/grade_1200/signoff-l15-ir``)::

    ir drop/VDD pass 1.7474 % (at most 3), 12.2 mV at sram_clk_dec_buffer (19.818, 26.73)
    ir drop/VSS pass 1.1921 % (at most 3), 8.35 mV at u_egress.g_macro[1].u_ram.u_macro (27.62, 15.024)

We keep 0.5% of the block's share in hand and the sign-off goal now holds
2.0% (``doc/plan.rst``, 1.2 GHz grade). The drop still rests on the stated
SRAM power and one workload's activity, so it is an estimate. Not run here:
the grade's whole sign-off with its goals, DRC and LVS on the new grid, and
a second workload.
