042: release 3.1
================

``make signoff SIGNOFF_FLAGS=--release`` at commit ``adaf2f3`` rebuilt
everything from an empty build folder on this machine with 8 threads: the
frozen block, the kit update's ECO, release 1.2's threshold fix, the 1.2
GHz grade and the 20-carrier derivative, each with its views, then the
whole sign-off of each configuration under the release bars, every own
check and the output acceptance runs. It took 94 minutes and ended with exit
0 (``runs/signoff/042-summary.txt``)::

    SIGNOFF PASS str_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS str_bank_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS str_bank_fix1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS str_bank_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS str_bank_n20: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each ``record`` check passed 17 of 17: the 1.056 GHz configurations
repeated runs 025 and 029, and the grade and the derivative repeated run
041. Every goal passed. The derivative's routed database was byte for byte
run 041's.

Every own check passed for all five configurations, and the output
acceptance runs passed for all four benches
(``runs/signoff/042-own-checks.txt``)::

    0 of 3 groups of the grade's own checks failed
    0 of 3 groups of the derivative's own checks failed
    0 of 4 configurations failed the output acceptance runs

The timing model in context agreed with flat timing within 1.99 ps on the
frozen block, 1.91 ps on the ECO'd and fixed blocks, 1.26 ps on the grade
and 2.97 ps on the derivative, in every port group at SS and FF.
``signoff/pending`` is empty, so this is release 3.1.

Main figures from each configuration's report in this run:

===========  ===========  ==========  ======  ===========  ============  =======
Config.      Setup at SS  Hold at FF  Drop    Power at TT  Placed cells  Mutants
===========  ===========  ==========  ======  ===========  ============  =======
Frozen       +98.6 ps     +6.4 ps     2.26%   116.4 mW     52,614        28 of 30
ECO          +58.4 ps     +9.8 ps     2.26%   117.0 mW     53,252        28 of 30
Fix          +58.4 ps     +9.8 ps     2.26%   117.0 mW     53,252        28 of 30
Grade        +48.4 ps     +5.7 ps     1.74%   132.8 mW     52,152        28 of 30
Derivative   +51.3 ps     +7.3 ps     1.72%   139.0 mW     62,056        27 of 30
===========  ===========  ==========  ======  ===========  ============  =======

Not run: ``make ci`` was not run beside this release run. It was run in a
fresh clone at ``7bc0c57``, which differs from ``adaf2f3`` only in the
derivative's recorded figures and documents, beside the derivative's record
run (16 passed in 10.4 minutes).
