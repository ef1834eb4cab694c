009: power grid against the drop limit
======================================

Sign-off's drop check on run 008 failed on both rails, fed at the bump points
(two rows at y = 23 and 73 um, each rail's bumps 50 um apart) with 116.25 mW
at the typical corner:

::

    fail drop/VDD: 7.372 % (at most 3), 51.6 mV at u_egress.g_macro[0].u_ram.u_macro (5.26, 15.024)
    fail drop/VSS: 4.934 % (at most 3), 34.5 mV at u_egress.g_macro[1].u_ram.u_macro (27.62, 15.024)

The worst VDD drop per 32 by 24 um tile (mV, west on the left, south at the
bottom) showed a general drop of 10 to 20 mV in the macro row and a hot spot
at the FIFO macros in the south-west corner:

::

     14.7  13.6  11.8  11.0  13.3  16.1  17.9  17.7  14.7  14.8  12.4  10.4
     19.9  17.9  16.4  14.5  16.3  20.5  18.2  16.2  15.8  17.0  15.2  14.6
     31.6  19.0  12.9  10.4  11.2  12.0  11.8  11.0   9.9  11.9  11.5  11.3
     46.6  18.0   9.1   4.8   5.8   6.2   6.4   5.7   5.9   8.0   8.4   6.8

Two causes were found and changed in ``flow/pdn.tcl``.

- The macros' supply pins are M4 bars across the whole macro, reached only by
  the core's M5 straps at 5.4 um, one or two over a FIFO macro. Each macro now
  gets M5 straps of its own at 1.08 um, joined to M4 and M6. The flow's own
  drop figure fell from 49.7 to 43.9 mV with this alone.
- M9 (0.4 ohm a square) in single 1.6 um straps carried each bump's current
  along 25 um of strap. Each bump now sits over two 2 um straps 6 um apart
  (pdngen allows at most 2 um on M8 and M9; a third strap between them was
  dropped by pdngen for spacing), M8 straps are 2 um wide every 10 um, and M7
  straps stand every 10.8 um instead of 21.6 um.

==========  ===========  ===========
Rail        Run 008      Run 009
==========  ===========  ===========
VDD         7.37%        3.19%
VSS         4.93%        under 3%
Power       116.25 mW    116.38 mW
==========  ===========  ===========

::

     3.2   1.8   2.8   3.4   3.4   4.0   6.3   6.4   5.5   3.9   2.3   2.8
     6.1   6.0   5.9   5.9   5.5   6.1   6.6   5.6   5.5   6.1   5.1   5.2
    15.9   5.1   3.5   2.8   1.9   2.2   2.6   2.4   2.6   2.7   2.6   3.7
    21.6   7.2   3.9   1.9   1.4   1.4   1.8   1.7   2.8   2.7   2.8   2.6

The VDD drop is now under 1% everywhere but the south-west corner, where the
FIFO macro u_egress.g_macro[0] lies 30 um from the nearest VDD bump of the
assumed bump map (its VSS bump is 4 um away, and VSS there drops 8.7 mV).
VDD still fails by 0.19 points:

::

    fail drop/VDD: 3.1883 % (at most 3), 22.3 mV at u_egress.g_macro[0].u_ram.u_macro (5.26, 15.024)

With the new grid, the routed design still passes sign-off's timing and
layout checks (``--only slack,electrical,grid,routing``): setup slack
+50.9 ps and hold slack +3.9 ps at SS and FF, grid 7 of 7, routing 6 of 6.

Open: the bump map is an assumption of this block until the hub chip's is
known. With a VDD bump within 25 um of the west end, or the FIFO macros moved
east of the first VDD bump, the corner would be fed like the rest of the
die. The 3% limit is also shared with the chip's own drop, which this
figure does not include. Macro power is the stated figure per macro, so the
drop is an estimate.
