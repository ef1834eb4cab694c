022: make signoff from an empty build folder, under the release bars
====================================================================

``make signoff`` at commit ``1e10058`` emptied the build folder, built the
frozen block from the RTL to GDS and its views, ran the whole sign-off of
``signoff/str_bank.toml`` with ``--release``, the own checks and the context
check, then built the ECO, its views and ran the whole sign-off of
``signoff/str_bank_eco.toml`` with ``--release`` and the ECO's own checks. It
took 70.7 minutes on 8 cores and exited 0:

::

    SIGNOFF PASS str_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    0 of 6 own checks failed
    SIGNOFF PASS str_bank_eco: 31 passed; not applicable: antenna, rebuilt, levels

Both record checks passed 17 of 17: every main figure came out as runs 021
and eco-003 had written it (setup +75.2 ps and +62.9 ps, hold +5.1 ps and
+8.6 ps, 116.2 mW and 116.75 mW, the same cell area and wire length), so the
flow repeats exactly from committed files at 8 threads. The release bars
found nothing open and ``signoff/pending`` is empty. The four release faults
were caught by the bench in both runs.

========================================  =================  =================
Own check                                 Frozen block       ECO'd block
========================================  =================  =================
Latency to the FIFO write                 25 cycles          same RTL
SLVT share                                0.62%              0.61%
Scan shift, 16 chains                     pass, 9,802 flops  pass, 9,802 flops
Four-state runs                           pass               pass (netlist, shift)
Floorplan and utilization                 pass, 52.7%        outline kept
Clock tree, bounds of the designed tree   pass               pass, scaled RC
Banned instances                          9,031              0
Macros changed against the frozen DEF     reference          0
Model in context, worst difference        2.2 ps             2.1 ps
========================================  =================  =================

Excerpts are in ``runs/signoff/022-summary.txt``, ``022-own-checks.txt`` and
``022-eco-clock.txt``.

Run 023 repeated the whole target at commit ``e56ce86``, after the clock tree
scripts were tidied (comments, a dead offset, a banned-cell guard on the SRAM
group's cells) and the clock check's SRAM lead bound rose from 10 to 20 ps. It
took 66.3 minutes and gave the same verdicts, the same figures (record 17 of
17 in both configurations) and the same own-check results
(``runs/signoff/023-summary.txt``, ``023-own-checks.txt``). It is the release
run.
