040: release 3.0
================

``make signoff`` at commit ``f62b51f`` rebuilt everything from an empty
build folder on this machine with 8 threads: the frozen block, the kit
update's ECO, release 1.2's threshold fix, the 1.2 GHz grade and the
20-carrier derivative, each with its views, then the whole sign-off of each
configuration under the release bars (``signoff run --release``), every own
check and the output acceptance runs. It took 117 minutes, with a run of
``make ci`` in a fresh clone beside it for 16 of them, and ended with exit 2
(``runs/signoff/040-summary.txt``)::

    SIGNOFF PASS str_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS str_bank_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS str_bank_fix1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS str_bank_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS str_bank_n20: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each ``record`` check passed 17 of 17: the 1.056 GHz configurations
repeated runs 025 and 029 with the single SDC a mode and the scripts that
now serve a second top, the grade repeated its figures renewed after runs
037 and 038, and the derivative repeated run 035. Every configuration's
goals passed, among them the grade's drop at most 2.0% and the
derivative's die and drop at most 2.5%.

The own checks passed for four configurations and the acceptance runs for
all of them (``runs/signoff/040-own-checks.txt``). One own check of the
grade failed, its timing model in context::

    MISS scan_in setup SS: model 639.52 ps, flat 645.33 ps, difference -5.81 ps
    MISS scan_in setup FF: model 682.64 ps, flat 688.08 ps, difference -5.44 ps
    1 of 3 groups of the grade's own checks failed

The check allows 5 ps between the model and the flat block in every port
group. The worst ``scan_in`` path is chain 3's, which since the grade's new
placement (run 037) starts at ``u_estimator.g_bank[8].acc_im[4]`` in the
north band at (304.5, 88.6) um, about 380 um of Manhattan distance from its
pin at the west edge, and the model reads that long input net 5.8 ps
slower than the flat block does. The model is the pessimistic side, and the
path carries only the token 100 ps budget of the scan inputs in functional
mode, but the check is ours and it failed, so the miss stands in
``signoff/pending``. Run 033's placement had passed it within 1.5 ps. The
cause would be removed by starting each chain at a flop near its pin in
``flow/scan_stitch.tcl``; that changes the grade's placement and was not
done in this release.

=============================  ============  ============  ============  ============  ============
Figure                         ``str_bank``  ``_eco``      ``_fix1``     ``_1200``     ``_n20``
=============================  ============  ============  ============  ============  ============
Setup at SS                    +98.6 ps      +58.4 ps      +58.4 ps      +28.3 ps      +57.2 ps
Hold at FF                     +6.4 ps       +9.8 ps       +9.8 ps       +6.8 ps       +9.2 ps
Static drop, worst rail        2.26%         2.26%         2.26%         1.75%         1.69%
Power on the workload, TT      116.4 mW      117.0 mW      117.0 mW      132.2 mW      139.1 mW
Placed cells                   52,614        53,252        53,252        49,704        57,953
=============================  ============  ============  ============  ============  ============

The acceptance runs gave 0.500 symbols a core cycle at the stated decoder
acceptance in all four benches (70.4% of ``dec_clk`` cycles, 80% for the
grade) and 0.494 to 0.495 just below it, with every record delivered.

Release 3.0 is the derivative and the renewed grade of this run, beside
release 1.2's three configurations, which it leaves as they were. Commits
after ``f62b51f`` change documents, run records and the pending list only.
Not checked here, as in every release: antennas (the kit has no rules), LVS
beyond the traced metal (the kit has no deck), and timing through the SRAMs
beyond their typical-only views.
