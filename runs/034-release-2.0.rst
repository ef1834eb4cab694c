034: release 2.0
================

``make signoff`` at commit ``2b2ffc0`` rebuilt everything from an empty
build folder on this machine with 8 threads: the frozen block, the kit
update's ECO, release 1.2's threshold fix and the 1.2 GHz grade, each with
its views, then the whole sign-off of each configuration under the release
bars (``signoff run --release``) and every own check. It took 115 minutes
and ended with exit 0 (``runs/signoff/034-summary.txt``)::

    SIGNOFF PASS str_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS str_bank_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS str_bank_fix1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS str_bank_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each ``record`` check passed 17 of 17, so the released configurations
repeated runs 025 and 029 and the grade repeated run 033, the run of its own
that recorded its figures. The grade's goals passed 3 of 3, the drop goal
among them (2.4614%, at most 2.5). The own checks passed for all four
(``runs/signoff/034-own-checks.txt``): 8 of the frozen block's, those of the
ECO'd block, 12 of the fixed block's with the new comparison of its views,
and the grade's 8 own checks with its banned cell check and the timing
model in context at 833 ps.

=============================  ==============  ==============  ==============  ==============
Figure                         ``str_bank``    ``_eco``        ``_fix1``       ``_1200``
=============================  ==============  ==============  ==============  ==============
Setup at SS                    +98.6 ps        +58.4 ps        +58.4 ps        +30.8 ps
Hold at FF                     +6.4 ps         +9.8 ps         +9.8 ps         +7.2 ps
Static drop, worst rail        2.26%           2.26%           2.26%           2.46%
Power on the workload, TT      116.4 mW        117.0 mW        117.0 mW        132.4 mW
=============================  ==============  ==============  ==============  ==============

Release 2.0 is the 1.2 GHz grade of this run, beside release 1.2's three
configurations, which it leaves as they were. Commits after ``2b2ffc0``
change documents and run records only. Not checked here, as in every
release: antennas (the kit has no rules), LVS beyond the traced metal (the
kit has no deck), and timing through the SRAMs beyond their typical-only
views.
