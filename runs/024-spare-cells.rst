024: spare cells, trial build
=============================

The first build with spare cells (commit ``e7e7989`` for the flow, later
commits for the checks) ran the flow from the floorplan to GDS, the kit-update
ECO and its views in a copy of the build folder, then the whole sign-off of
each configuration without ``--release`` and the own checks. It decided the
distribution of the groups and showed which own checks the spares broke.

Placement
---------

The first placement script put the groups at the centres of equal intervals
along each band. The spare review showed a corner at the south band's east end
with a second group 50.5 um away, beyond the 40 um reach, because the end
groups stood half a pitch from the core's edge. From commit ``e7e7989`` the
first and last groups of each band stand at the core's ends and an interval
over control logic gets a third group in its middle:

======================================  ====================  ====================
Figure                                  Interval centres      End to end (024)
======================================  ====================  ====================
Groups (north, south, row ends)         46 (18, 24, 4)        48 (19, 25, 4)
Spare cells                             828                   864
Nearest group, worst register           33.2 um               28.4 um
Second group, worst register            37.8 um               38.0 um
Worst second group, any row site        50.5 um               40.6 um
======================================  ====================  ====================

The figures of the first column are from the global placement and the review,
those of the second from the spare check on the placed and routed DEF. The
row-site figure scans every placement row in 0.5 um steps; its worst site is
the south-east corner of the core, 0.6 um beyond the reach, where no register
stands (the spare check holds the reach on registers). The script ran
twice before that into errors of its own: the flow sources a hook inside a
procedure, so the procedures' shared variables must be global, and it clears
the floorplan's variables before placement, so the macro halos now come under
a name of their own (``SPARE_MACRO_HALO``).

Sign-off
--------

The frozen block passed every check but ``record``, whose setup slack moved
from the recorded +75.2 ps to +98.6 ps, beyond 2% of the period. The spare
groups stand FIXED among the globally placed cells, so detailed placement,
repair and the tree differ from release 1.0's. The path that set release
1.0's slack (a configuration word into a plan memory's enable) improved, and
the worst path is now inside the scheduler.

::

    FAIL  record       16 of 17 items passed
            fail setup_slack_ns: 0.098555, recorded as 0.075164 (within 0.0189)
    SIGNOFF FAIL str_bank (not signed off): 29 passed; failed: record
    SIGNOFF PASS str_bank_eco: 31 passed; not applicable: antenna, rebuilt, levels

==============================  =============  =============  =============  =============
Figure                          1.0 frozen     024 frozen     1.0 ECO'd      024 ECO'd
==============================  =============  =============  =============  =============
Setup at SS                     +75.2 ps       +98.6 ps       +62.9 ps       +58.4 ps
Hold at FF                      +5.1 ps        +6.4 ps        +8.6 ps        +9.8 ps
Placed cells (spares apart)     52,043         51,750         52,993         52,388
Spare cells                                    864                           864
Cell area                       7,697.7 um2    7,797.9 um2
Wire length                     391,873 um     390,779 um                    392,635 um
Power at TT                     116.2 mW       116.4 mW       116.75 mW      116.96 mW
Static drop, VDD                2.26%          2.26%          2.26%          2.26%
==============================  =============  =============  =============  =============

The own checks had failed on the spares' tied clocks and off-chain flops
(review finding P1); with the unused-spare rule all eight passed on this
build, the ECO's macro, spare, scan, four-state, clock tree and context checks
too, every bad input of ``make check-bad-inputs`` was caught, and CI's flow
check and early sign-off passed on its placement. The whole target then ran as
run 025.
