049: release 4.0 sign-off
=========================

``make signoff`` at commit ``29a4dbf``, from an empty build folder, on this
machine with 8 threads a build. It built the sources and platforms, then the
frozen block, ``str_bank_fix2``, the grade and the derivative two at a time
(about 12 minutes), and ran each configuration's whole sign-off under the
release bars one after another, with the project's own checks and the output
acceptance runs. It took 85 minutes and ended with exit 0.

=====================  =======================  ======  ====================================
Configuration          Verdict                  Record  Own checks
=====================  =======================  ======  ====================================
``str_bank``           SIGNOFF PASS, 30 checks  17/17   8 of 8 pass, context check passes
``str_bank_fix2``      SIGNOFF PASS, 30 checks  17/17   8 of 8 and 5 of 5 groups pass
``str_bank_1200``      SIGNOFF PASS, 30 checks  17/17   8 of 8 and 5 of 5 groups pass
``str_bank_n20``       SIGNOFF PASS, 30 checks  17/17   8 of 8 and 5 of 5 groups pass
=====================  =======================  ======  ====================================

Every recorded figure was repeated within the record's bars, the last three
configurations' against run 048, and the own figures were those of run 048:
setup +73.5, +58.1 and +94.9 ps at SS, hold +6.6, +8.0 and +7.2 ps at FF,
scan pin to chain end at most 75.4, 82.5 and 123.4 um, starting utilization
53.8%, 54.0% and 53.1%, and the timing models within 3.4, 2.5 and 2.5 ps of
the flat blocks. The output acceptance runs passed for all four
configurations, ``str_bank_fix2`` on the bench of the copy with
``eco/fix2.patch`` at 70.4%. ``signoff/pending`` is empty.

The kit update ECO and the metal-only threshold fix were not built; their
last sign-off is run 047 at commit ``3acfc89``. No locked limit was found
to misstate the requirements.

``.ci/run`` from a fresh clone with an empty HOME, at commit ``ef557f9``
(this release's code with its documents), passed 21 of 21 steps in 19.3
minutes with nothing beside it.

Excerpts: ``runs/signoff/049-release.txt``.
