033: the grade with release 1.0's pins, whole sign-off
======================================================

Run 032's build met 833 ps, but the grade's frame check failed on it::

    frame check: FAIL, 142 changes

Every signal pin stood somewhere else than in release 1.0's frame. The flow
places pins after a first placement, from where their cells land, and the
grade's new placement moved them all. The first fix, placing each pin at the
frame's position as the footprint script, left the pins fixed where release
1.0 has them placed, which the check also reads as a change. The frame
pins are now placed and fixed before the floorplan step repairs timing, and
take the frame's status before global placement (``flow/frame_pins.tcl``,
``flow/frame_pins_placed.tcl``). With the pins back, the spare rule laid 48
groups, as release 1.1 does, where it had laid 51.

The flow ran from the floorplan on, and ``signoff run
signoff/str_bank_1200.toml --record`` ran whole on the routed block in 18
minutes on 8 threads (``runs/signoff/033-record-summary.txt``)::

    PASS  slack        36 of 36 items passed, 183 s
    PASS  clocks       16 of 16 items passed, 521 s
    PASS  ir           2 of 2 items passed, 895 s
    PASS  mutants      2 of 2 items passed, 999 s
    PASS  faults       5 of 5 items passed, 97 s
    SIGNOFF PASS str_bank_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

It wrote the grade's 15 figures to ``runs/signoff.csv``. ``make
grade-checks`` on the same build passed all of the grade's own checks
(``runs/signoff/033-own-checks.txt``).

=============================  =====================  =====================
Figure                         Run 032 (own pins)     Run 033 (frame pins)
=============================  =====================  =====================
Setup at SS                    +34.0 ps               +30.8 ps
Hold at FF                     +6.2 ps                +7.2 ps
Port skew (``core_clk``, SS)   8.0 ps                 12.2 ps
SLVT share                     1.02%                  0.58%
Spare groups                   51                     48
Frame check                    142 changes            0 changes
Static drop, VDD               not run                2.46%
Power on the workload, TT      not run                132.4 mW
Latency, own check             25 cycles              25 cycles
=============================  =====================  =====================

The worst setup path runs in the scheduler, from a carrier's ``head`` to
its ``position`` register. Mutants were 28 of 30 and 20 of 20 in control
logic, coverage 100% of lines and branches, and the five release faults
were each caught by the bench at 833 ps. The drop of 2.46% rests on the
SRAM power stated for the grade and the typical-only SRAM views, so it is an
estimate, and it lies 0.04% under the block's 2.5% share, which a goal of
the configuration holds from the release run on.

The grade's design review (G1 to G10 in ``doc/design_review.rst``) read run
032's reports while this run was in progress, and its fixes changed no input
of the layout. Not run here: the release bars, which the release run gives.
