026: release 1.1, make signoff from an empty build folder
=========================================================

``make signoff`` at commit ``5229dd1`` emptied the build folder, built the
frozen block with its spare cells from the RTL to GDS and its views, ran the
whole sign-off of ``signoff/str_bank.toml`` under the release bars, the own
checks and the context check, then built the kit-update ECO and its views and
ran the whole sign-off of ``signoff/str_bank_eco.toml`` under the release bars
and the ECO's own checks. It took 75 minutes on 8 cores and exited 0:

::

    SIGNOFF PASS str_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    0 of 8 own checks failed
    SIGNOFF PASS str_bank_eco: 31 passed; not applicable: antenna, rebuilt, levels

Both record checks passed 17 of 17 against the figures that run 025 recorded
on its own build, so the flow repeated exactly from committed files. The
release bars found nothing open, and the four release faults were caught by
the bench in both runs. The ECO swapped 8,892 banned instances and added 993
cells of its own (9,885 changed), moved no unchanged cell, and left every
spare as it was. The second-nearest spare group of any register is at most
38.0 um away, against the 40 um reach.

========================================  =================  =================
Own check                                 Frozen block       ECO'd block
========================================  =================  =================
Latency to the FIFO write                 25 cycles          same RTL
SLVT share                                0.92%              0.91%
Scan shift, 16 chains                     pass, 9,802 flops  pass, 9,802 flops
Four-state runs                           pass               pass (netlist, shift)
Floorplan and utilization                 pass, 52.7%        outline kept
Spare cells, 48 groups, 864 cells         pass               pass, as frozen
Clock tree, bounds of the designed tree   pass               pass, scaled RC
Outline, pins and macros as release 1.0   0 changes          0 changes
Banned instances                          8,892              0
Model in context, worst difference        2.0 ps             1.9 ps
========================================  =================  =================

Excerpts are in ``runs/signoff/026-summary.txt`` and ``026-own-checks.txt``;
``runs/025-release-1.1.rst`` gives the figures and what moved from release
1.0. The pictures in ``doc/`` are of run 025's routed block, which this run
repeated.
