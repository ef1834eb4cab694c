030: release 1.2, make signoff from an empty build folder
=========================================================

``make signoff`` at commit ``2c45af8`` emptied the build folder, built the
frozen block with its spare cells from the RTL to GDS and its views, ran the
whole sign-off of ``signoff/str_bank.toml`` under the release bars, the own
checks and the context check; then the kit update ECO and its views, the
whole sign-off of ``signoff/str_bank_eco.toml`` and the ECO's own checks;
then the changed copy (``eco/fix1.patch``), its netlist, the threshold fix on
the ECO'd routed database and its views, the whole sign-off of
``signoff/str_bank_fix1.toml`` and the fix's own checks. It took 79 minutes
on 8 threads and exited 0:

::

    SIGNOFF PASS str_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    0 of 8 own checks failed
    SIGNOFF PASS str_bank_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS str_bank_fix1: 31 passed; not applicable: antenna, rebuilt, levels
    mask list: PASS, masks to remake: M2 M3 M4 V1 V2 V3
    0 of 11 own checks of the fixed block failed

Each record check passed 17 of 17: the frozen block and the ECO'd block
against run 025's figures, the fixed block against run 029's. So each
configuration repeated exactly from committed files on a machine that none
of those runs used. The release bars found nothing open. The bench caught
every release fault: four in the frozen and ECO'd configurations, five in
the fix's, where ``threshold_zero_searches`` (the old rule of threshold 0)
fails ``config_plan`` first.

================================  ==============  ==============  ==============
Figure                            Frozen block    ECO'd block     Fixed block
================================  ==============  ==============  ==============
Setup slack, SS (sign-off)        +98.6 ps        +58.4 ps        +58.4 ps
Hold slack, FF (sign-off)         +6.4 ps         +9.8 ps         +9.8 ps
Placed cells (with the spares)    52,614          53,252          53,252
Cells added, removed, resized,    \-              \-              0, 0, 0, 0
moved against the ECO'd block
Nets rerouted                     \-              \-              12 (at most 12)
Base layers, outline, pins,       \-              \-              0 changes
ports, clock tree (frozen)
Masks that differ                 \-              \-              M2 M3 M4 V1 V2 V3
Spare cells used                  0               0               5, group spare_n14
Registers short of two complete   0               0               0
groups within 40 um
SLVT share                        0.92%           0.91%           0.91%
Latency to the FIFO write         25 cycles       same RTL        25 cycles
Scan shift, 16 chains             pass            pass            pass
Model in context, worst diff.     2.0 ps          1.9 ps          1.9 ps
================================  ==============  ==============  ==============

The fixed netlist passed ``uw_threshold`` (2,360 records) and
``params_mid_burst`` (1,578 records) in gate-level simulation without delays
(``fix1-check-case``). The spare list marks the five used spares, and every
unused spare is placed and tied as in release 1.1.

Excerpts are in ``runs/signoff/030-summary.txt`` (the check lines of the three
sign-off runs) and ``runs/signoff/030-own-checks.txt`` (the own checks' result
lines and the context tables). Not read here: the hit register's own slack,
which run 028 gives (+78.9 ps at SS, +41.7 ps hold at FF); this run's
sign-off figures for the block repeat run 028's.

On this run's build, the fixed block's abstract, its two timing models and
its two mode SDCs were compared by hand (``cmp``) with the ECO'd block's:
each is equal byte for byte.
