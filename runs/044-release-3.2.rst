044: release 3.2
================

``make signoff SIGNOFF_FLAGS=--release`` at commit ``c8d10b7`` rebuilt
everything from an empty build folder on this machine with 8 threads: the
frozen block, the kit update's ECO, release 1.2's threshold fix, the 1.2
GHz grade and the 20-carrier derivative, each with its views, then the
whole sign-off of each configuration under the release bars, every own
check and the output acceptance runs. It took 90 minutes and ended with exit
0 (``runs/signoff/044-summary.txt``)::

    SIGNOFF PASS str_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS str_bank_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS str_bank_fix1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS str_bank_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS str_bank_n20: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each ``record`` check passed 17 of 17: the 1.056 GHz configurations
repeated runs 025 and 029, and the grade and the derivative repeated run
043. Every goal passed. The grade's and the derivative's routed DEFs were
byte for byte run 043's.

Every own check passed for all five configurations, the grade's and the
derivative's scan shift and floorplan check on their routed netlist and
DEF, and the output acceptance runs passed for all four benches
(``runs/signoff/044-own-checks.txt``)::

    0 of 3 groups of the grade's own checks failed
    0 of 3 groups of the derivative's own checks failed
    0 of 4 configurations failed the output acceptance runs

The timing model in context agreed with flat timing within 1.99 ps on the
frozen block, 1.91 ps on the ECO'd and fixed blocks, 1.42 ps on the grade
and 2.97 ps on the derivative, in every port group at SS and FF.
``signoff/pending`` is empty, so this is release 3.2.

Main figures from each configuration's report in this run:

===========  ===========  ==========  ===========  ===========  ============  ============  =======
Config.      Setup at SS  Hold at FF  Drop, VDD    Power at TT  Placed cells  Hold buffers  Mutants
===========  ===========  ==========  ===========  ===========  ============  ============  =======
Frozen       +98.6 ps     +6.4 ps     2.26%        116.4 mW     52,614        4,163         28 of 30
ECO          +58.4 ps     +9.8 ps     2.26%        117.0 mW     53,252                      28 of 30
Fix          +58.4 ps     +9.8 ps     2.26%        117.0 mW     53,252                      28 of 30
Grade        +66.7 ps     +8.1 ps     1.78%        132.3 mW     48,405        909           28 of 30
Derivative   +98.3 ps     +6.5 ps     1.89%        138.7 mW     56,792        1,442         27 of 30
===========  ===========  ==========  ===========  ===========  ============  ============  =======

Hold buffers are the trace's of run 043 on the same databases. The VSS
drop is 1.16% in the grade and 1.30% in the derivative.

``make ci`` was not run beside this release run. ``.ci/run`` in a fresh
clone with an empty ``HOME`` passed 17 of 17 in 9.8 minutes at commit
``f3b8e51``, which differs from ``c8d10b7`` only in documents and run
records, and in 10.0 minutes at ``b264cd5`` beside the grade's record run.
