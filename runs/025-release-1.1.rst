025: release 1.1 build and sign-off record
==========================================

``make signoff SIGNOFF_FLAGS="--release --record"`` at commit ``e1206be``
built both configurations with the spare cells from an empty build folder in
18 minutes: the frozen block to GDS and its views, the kit-update ECO and its
views, every own check of both (all passed, the spare and frame checks among
them). Both sign-off runs stopped at once:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The command will not record in a release run, so the figures were written by
whole runs of each configuration with ``--record`` on the same build, which
both passed (``runs/signoff/025-record-summary.txt``,
``eco-025-record-summary.txt``):

::

    SIGNOFF PASS str_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS str_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The build repeated run 024's trial build exactly. Run 026 is the release run,
under the release bars against these records.

What moved from release 1.0
---------------------------

========================================  ============  ============  ============  ============
Figure                                    1.0 frozen    1.1 frozen    1.0 ECO'd     1.1 ECO'd
========================================  ============  ============  ============  ============
Placed cells, spares apart                52,043        51,750        52,993        52,388
Spare cells                                             864                         864
Cell area (spares included)               7,697.7 um2   7,797.9 um2   7,910.0 um2   7,984.7 um2
Utilization, routed                       56.3%         56.6%         56.9%         57.1%
Wire length                               391,873 um    390,779 um    393,964 um    392,635 um
Setup at SS                               +75.2 ps      +98.6 ps      +62.9 ps      +58.4 ps
Hold at FF                                +5.1 ps       +6.4 ps       +8.6 ps       +9.8 ps
Power at TT                               116.2 mW      116.43 mW     116.75 mW     116.96 mW
Static drop, VDD                          2.26%         2.26%         2.26%         2.26%
Static drop, VSS                          1.49%         1.19%         1.30%         1.20%
SLVT share                                0.62%         0.92%         0.61%         0.91%
========================================  ============  ============  ============  ============

- Cell area rose by about the spares' 97 um2, and placed cells fell by 293:
  the 48 groups stand FIXED among the globally placed cells, so detailed
  placement, repair and the clock tree came out differently, with fewer
  repair and hold buffers.
- The worst setup path of release 1.0 (a configuration word into a plan
  memory's enable) gained, and the frozen block's worst path is now inside
  the scheduler (+98.6 ps). The ECO'd block's is a CORDIC stage (+58.4 ps),
  4.5 ps below release 1.0's.
- Hold gained 1.3 ps on both; the worst hops are still scan hops in the
  window buffers' previous-word registers.
- Power rose by 0.2 mW, the spares' leakage and the tie nets, and the wire
  length fell slightly with the new placement.
- The VDD drop is at the same FIFO macro as before, 15.8 mV. The VSS drop
  fell to 8.3 mV; its worst point is now at the FIFO read clock buffer.
- Repair chose SLVT for a few more cells (0.92% against 0.62%, the limit is
  28%).

Outline, pins and macros are those of release 1.0 (``make check-frame``:
``frame_changes 0``, ``macros_changed 0``), and the ECO changed no spare
(``make eco-check-spares``). Of the constraints and the macro, pin, grid and
clock tree scripts only ``flow/clock_tree.tcl`` changed, for finding L8: it
reads the site width and row height from the rows, which places the trunk as
before.
