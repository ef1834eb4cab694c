052: release 4.1 sign-off
=========================

``make signoff`` at commit ``3e96f44``, from an empty build folder, on this
machine with 8 threads a build. It built the sources and platforms, then the
frozen block, ``str_bank_fix2``, the grade and the derivative two at a time,
and ran each configuration's whole sign-off under the release bars one after
another, with the project's own checks and the output acceptance runs. It
took 92 minutes and ended with exit 0. ``.ci/run`` ran beside it for 21
of them (below).

=====================  =======================  ======  ====================================
Configuration          Verdict                  Record  Own checks
=====================  =======================  ======  ====================================
``str_bank``           SIGNOFF PASS, 30 checks  17/17   8 of 8 pass
``str_bank_fix2``      SIGNOFF PASS, 30 checks  17/17   8 of 8 and 5 of 5 groups pass
``str_bank_1200``      SIGNOFF PASS, 30 checks  17/17   8 of 8 and 5 of 5 groups pass
``str_bank_n20``       SIGNOFF PASS, 30 checks  17/17   8 of 8 and 5 of 5 groups pass
=====================  =======================  ======  ====================================

Every recorded figure was repeated within the record's bars, the last three
configurations' against run 051, and the builds repeated run 051's exactly:
setup +70.7, +54.6 and +101.7 ps at SS, hold +7.8, +7.6 and +8.2 ps at FF,
49,597, 49,604 and 59,877 placed cells, drop 1.70%, 1.74% and 1.70%, and
context tables equal to those in ``doc/`` byte for byte. The output
acceptance runs passed for all four configurations. ``signoff/pending`` is
empty.

The kit update ECO and the metal-only threshold fix were not built; their
last sign-off is run 047 at commit ``3acfc89``. No locked limit was found
to misstate the requirements.

``.ci/run`` from a fresh clone of ``3e96f44`` with an empty HOME passed 21
of 21 steps in 20.9 minutes, beside the release run's grade and derivative
sign-offs, so the figure is not one of CI alone. In that clone the sign-off
command found no locked limits beside the checkout and reported its lock
check as not applicable. Run again alone from a fresh clone of ``5feed84``
(this release's code with its documents), it passed 21 of 21 in 22.6
minutes, over the 20 minutes that CI aims at.

Excerpts: ``runs/signoff/052-release.txt``.
