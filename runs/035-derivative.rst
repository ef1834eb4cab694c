035: the 20-carrier derivative, first build and record
======================================================

The derivative (``flow/n20.mk``) was built from release 1.2's sources under
its own top, ``str_bank_n20``, on the kit as updated, after the plan review
(N1 to N4 in ``doc/design_review.rst``) and before any other build.

First build
-----------

Synthesis at 947 ps with the kit update's bar gave 50,496 cells, 11,722 of
them registers, and 7,803 um2 of cells (``make n20-outline``). At 53% the
core would be 422.3 by 104.0 um, 2 um narrower than the macro row with its
halos, so the row set the core (424.44 by 104.49 um) and the die is 4:1
around it, 426.60 by 106.65 um, at 52.2%.

Placement stopped twice before it ran through:

- ``no room for a spare group in the south band near x 1.1 um``. The spare
  script gave each macro-row end column a group, and with the row reaching
  the core's end across its halo that column was 0.09 um wide. A column
  narrower than a group now gets none.
- The spare check then failed on reach: ``register
  u_bank.u_egress.out_data[30] has its second-nearest group spare_s02 at
  42.66 um``. The south band's line crosses the FIFO macros, so its first
  group stood above them (y = 31.7 um) and the registers at the foot of the
  gap between them had only the group in the gap within reach. With
  ``SPARE_MACRO_GAPS`` the gap gets a group of its own in the lower half of
  the macros' height: 55 groups, every register's second group within
  38.93 um.

The flow then ran to GDS in 4 minutes on 8 threads, with +57.4 ps setup and
+8.1 ps hold by its own estimate after routing and no router violation.
The first whole sign-off failed only on mutants (25 of 30; the case
``burst_lengths`` that kills the survivor on carrier 19's context length
was added during the run). Its figures showed two thin margins:

- Hold at FF was +0.9 ps, on the ``in_data`` port registers, whose clock
  arrives about 30 ps after the registers' mean, against which the port's
  0 ps minimum input delay counts.
- VDD dropped 2.34% (16.4 mV) at FIFO macro 0 in the south-west corner,
  0.16% under the block's 2.5% share, the weakness that the grade's
  finding L15 named.

Second build
------------

The derivative took the grade's twelve VDD straps on M6 over the south band
(``PDN_SOUTH_VDD_STRAPS``) and a hold repair margin of 10 ps in place of 5
(``flow/config_n20.mk``), and ran again from the floorplan on. The flow's
estimate after routing was +52.2 ps setup and +10.1 ps hold, with no router
violation. ``signoff run signoff/str_bank_n20.toml --record`` then ran
whole (``runs/signoff/035-record-summary.txt``)::

    PASS  slack        36 of 36 items passed, 298 s
    PASS  coverage     3 of 3 items passed, 859 s
    PASS  ir           2 of 2 items passed, 1300 s
    PASS  drc          3 of 3 items passed, 1566 s
    PASS  mutants      2 of 2 items passed, 1672 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       5 of 5 items passed, 161 s
    SIGNOFF PASS str_bank_n20: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

It ran in 30 minutes on 8 threads beside other runs, and wrote the
derivative's 15 figures to ``runs/signoff.csv``. Coverage passed, mutants
were 26 of 30 and 17 of 20 in control logic, and the five release faults
were each caught by the derivative's bench. Setup fell by 18.7 ps from the
first build, which had fewer hold buffers and all of M6 for signals; which
of the two took it was not analysed, since 57 ps remain.

``make n20-checks`` passed every own check of the derivative on the same
build (``runs/signoff/035-own-checks.txt``): latency 25 core cycles, SLVT
0.58%, scan shift through all 16 chains, the four-state runs, the floorplan
(52.2%, 24 macros), the clock tree, 55 spare groups with the second within
38.83 um, the pin order of release 1.0's frame, no banned cell, and the
timing model in context within 2.9 ps of the flat block.

=============================  =====================  =====================
Figure                         First build            Second build
=============================  =====================  =====================
Setup at SS                    +75.9 ps               +57.2 ps
Hold at FF                     +0.9 ps                +9.2 ps
Static drop, VDD               2.34%                  1.69%
Power on the workload, TT      138.7 mW               139.1 mW
Placed cells                   57,772                 57,953
Mutants, all and control       25 of 30, 17 of 20     26 of 30, 17 of 20
=============================  =====================  =====================

Not run here: the release bars, which the release run gives, and gate-level
runs of the bench beyond those that sign-off makes.
