047: release 3.3
================

``make signoff SIGNOFF_FLAGS=--release`` at commit ``3acfc89`` rebuilt
everything from an empty build folder on this machine with 8 threads: the
frozen block, the kit update's ECO, release 1.2's threshold fix, the 1.2
GHz grade and the 20-carrier derivative from release 3.3's copy, each with
its views, then the whole sign-off of each configuration under the release
bars, every own check and the output acceptance runs. It took 216
minutes, against 90 for release 3.2 on an earlier machine (the frozen
block alone passed 40 minutes in), and ended with exit 0
(``runs/signoff/047-summary.txt``)::

    SIGNOFF PASS str_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS str_bank_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS str_bank_fix1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS str_bank_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS str_bank_n20: 30 passed; not applicable: frozen, antenna, rebuilt, levels

To end within the session, ``make n20-views`` was started beside the run
once the 1.056 GHz blocks had passed, from the same checkout and build
folder; the run's own make then found the derivative's views up to date.
The ``record`` check of each configuration passed 17 of 17.

The 1.056 GHz configurations repeated runs 025 and 029, and the grade and
the derivative repeated run 046. Every goal passed. The timing model in
context agreed with flat timing within 2.52 ps in every port group at SS
and FF, the derivative's being the widest.

Every own check passed for all five configurations, and the output
acceptance runs passed for all four benches
(``runs/signoff/047-own-checks.txt``)::

    0 of 8 own checks failed
    0 of 8 own checks failed
    0 of 8 own checks failed
    0 of 5 groups of the grade's own checks failed
    0 of 5 groups of the derivative's own checks failed
    0 of 4 configurations failed the output acceptance runs

``signoff/pending`` is empty, so this is release 3.3. Its main figures are
run 046's (``runs/046-release-3.3-builds.rst``, Records against release
3.2), and the 1.056 GHz blocks' are release 1.2's.

``.ci/run`` in a fresh clone with an empty ``HOME`` passed 17 of 17 at
commit ``fa14d03`` (this run's record, with no change to the build) in
28.1 minutes alone, over the 20 minutes that CI aims at. At commit
``f30b2b6`` it had passed in 33.7 minutes beside the grade's and the
derivative's record runs. At release 3.2 it took 13.8 minutes alone on an
earlier machine, on which the release run took 90 minutes against 216
here; the grade's synthesis for area adds about 3.5 minutes of its own.
CI was not cut down to fit; this stays open.
