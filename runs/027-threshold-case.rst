027: the threshold case on release 1.1 and on the release 1.2 copy
==================================================================

The directed run ``uw_threshold`` walks the unique-word threshold through 0,
1, 16, 17 and 31 over bursts whose agreement reaches 0 and 16, then cuts the
traffic with a core reset and runs bursts that get no ``PARAMS`` word
(``tests/README.rst``). Its expected records follow the rule of release 1.2
and come from the model as ``eco/fix1.patch`` changes it (commit
``574d365``). We ran it on release 1.1, where it must fail at a threshold of
0, and on the release 1.2 copy (commit ``008df00``), where it must pass.

Release 1.1
-----------

On the frozen RTL (``make bench-uw_threshold BENCH_RUNS=uw_threshold
BENCH_DIR=build/fix1/function-main``) and in the simulator on release 1.1's
ECO'd netlist (``make fix1-netlist-case NETLIST=build/eco/str_bank_eco.v``)
the run failed with the same records:

::

    CHECK FAILED at 826.085 ns: record mismatch in epoch 0
      got      carrier 0 first 0 last 0 hit 1 k 16 tau 823 burst 0 q 1 I -338 Q 185
      expected carrier 0 first 0 last 0 hit 0 k 16 tau 823 burst 0 q 1 I -338 Q 185
    CHECK FAILED at 859.410 ns: record mismatch in epoch 0
      got      carrier 0 first 0 last 0 hit 1 k 17 tau 823 burst 0 q 0 I 331 Q 275
      expected carrier 0 first 0 last 0 hit 0 k 17 tau 823 burst 0 q 0 I 331 Q 275
    ...
    2360 records accepted, 872 check failures
    BENCH FAIL

The case holds 872 symbols from k = 16 at a threshold of 0 (218 from the
reset and 218 written in the first epoch, 436 after the core reset), and
each of them failed as a hit where none is expected. Nothing else differed,
so the records at thresholds 1, 16, 17 and 31, and the dropped ``PARAMS``
words after the reset, agree with release 1.1. To be sure that the gate-level
bench itself is sound, the ECO'd netlist also ran every release run against
the committed cases (``make fix1-netlist-bench
NETLIST=build/eco/str_bank_eco.v FIX1_CASES=tests/cases``). All twelve passed,
in 3 to 36 s each on 4 threads.

Release 1.2 copy
----------------

``make fix1-source`` regenerated every case in the copy. All came out equal
to the committed ones except ``config_plan`` and ``core_reset``, where the
new rule takes away 310 and 194 hits, and ``uw_threshold`` equalled its
committed case. Two trials decided the form of the copy:

- With ``uw_threshold`` as a thirteenth run, sign-off's design check failed
  with ``bench/runs: 13 runs (at most 12)``. The copy's bench now replays a
  comma list of cases in one run, and ``core_reset`` and ``uw_threshold``
  share one.
- A ``design.json`` in ``build/fix1/src`` with paths from its own folder
  (``rtl/...``) passed the design check, but the check had read
  ``/work/main/rtl/str_uw_correlator.sv``, the frozen RTL. Paths are read
  from the repository root, so the copy's ``design.json`` names
  ``build/fix1/src/...``.

``signoff run signoff/str_bank_fix1.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/fix1/signoff-function``:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 40 s
    PASS  bench        16 of 16 items passed, 91 s
    PASS  coverage     3 of 3 items passed, 94 s
    PASS  mutants      2 of 2 items passed, 292 s
            note: survivor 16 (all): ...str_cordic.sv:117: u_cordic.g_stage[5].x_mid[2] inverted ...
            note: survivor 23 (all): ...str_scheduler.sv:352: u_scheduler.g_carrier[0].push_slot[1] stuck at 0 ...

The two survivors are the ones that release 1.1 lists. No drawn mutant fell
on the new term, so we made four by hand in the copy's correlator, built
each as ``tb/bench.mk`` builds the bench, and ran three runs. Each was
caught:

==========================  ====================  ===========  ========
Term ``threshold != 0``     core_reset,           config_plan  workload
made                        uw_threshold
==========================  ====================  ===========  ========
stuck at 0                  10 and 273 failures   37           177
``threshold == 0``          203 and 1,145         347          177
``threshold != 1``          193 and 1,143         310          passes
``threshold != 16``         193 and 874           318          passes
==========================  ====================  ===========  ========

Stuck at 1 is the release fault ``threshold_zero_searches.patch``. The faults
group (``--only faults -j 4 --out build/fix1/signoff-faults``) caught all
five in 304 s, with the Makefile including ``eco/fix1_source.mk`` and each of
the four ``rtl/`` faults built by ``make fix1-source`` in its copy:

==================================  =============================================
Fault                               Runs of the copy that failed
==================================  =============================================
``read_in_write_cycle``             every run but ``single_burst``
``issue_without_credit``            aligned, backpressure, boundary, dec_reset,
                                    estimate_queue, long_drift
``pointer_cleared_at_reset``        core_reset,uw_threshold (486 and 304 failures)
``swap_without_commit``             boundary, config_plan
``threshold_zero_searches``         config_plan (310), core_reset,uw_threshold
                                    (193 and 872)
==================================  =============================================

The fixed netlist that the layout had written (``build/fix1/str_bank_fix1.v``)
passed all thirteen runs of the copy in the simulator (``make
fix1-netlist-bench NETLIST=build/fix1/str_bank_fix1.v``), ``uw_threshold``
with 2,360 records and 0 check failures.

=================================  ===================  ======================
Design                             ``uw_threshold``     Other runs
=================================  ===================  ======================
Release 1.1 RTL                    fails, 872           12 of 12, release cases
Release 1.1 ECO'd netlist          fails, 872           12 of 12, release cases
Release 1.2 copy, RTL              passes               12 sign-off runs pass
Fixed netlist                      passes               12 of 12, copy's cases
=================================  ===================  ======================

Not run or not checked
----------------------

- The include of ``eco/fix1_source.mk`` in the Makefile was in the working
  tree, not yet committed, when the faults group ran.
- The gate-level runs have no delays, and gatesim, equivalence and the
  layout groups of the fix's configuration were not run here.
- A threshold written while a burst is active had no defined outcome in the
  specification, so the case changes it only between bursts. The section
  below defines it and adds a case for it.

Changes during a burst and configuration before ALIGN
-----------------------------------------------------

The review of the fix found two places where the model of the copy and the
RTL part. The correlator reads the live threshold and unique word when it
correlates a symbol, while the model fixed a burst's values at the last beat
of its preamble. The specification only said to change them while no burst
is active, but its own release 1.2 paragraph has bursts running before the
first ``PARAMS``, and with 0 now turning the search off such a word is a
normal operation. The model also dropped configuration words before the
first ``ALIGN`` after a reset, which the specification and the RTL take. The
review's two cases, written by the model with its warnings let through,
each failed the copy's bench with two records:

::

    got      carrier 9 first 0 last 0 hit 1 k 23 tau 3172 burst 0 q 2 I -213 Q -260
    expected carrier 9 first 0 last 0 hit 0 k 23 tau 3172 burst 0 q 2 I -213 Q -260

We fixed the specification, the patched model, the copy's bench and the
cases, and left the RTL and the frozen model as they were:

- ``interface.rst`` (commit ``9af02db``) gives the outcome. A hit uses the
  values in force when its symbol is correlated, a symbol whose newest word
  or estimate comes at or after the changing word uses the new ones, and the
  records of one burst never go back to an earlier setting. It defines an
  active burst at the ports and states that x is read at every beat.
- The patched model (commit ``86bdb75``) takes configuration words before
  ``ALIGN``. For a burst that a change can reach, it writes for each record
  the settings the symbol may use and the hit under each (``rule.hex``), and
  the copy's bench checks those hits in order of k and every other field
  exactly (``tests/README.rst``, Changes during a burst). The frozen model
  still drops words before ``ALIGN``, and its generator refuses a case that
  holds one.
- ``params_mid_burst`` has bursts running at the first ``PARAMS``, a change
  of threshold and unique word at the unique word, the search turned off
  while the output FIFO is full and further symbols wait for credit, a leak
  change on the beat before an estimate, and ``PARAMS``, the unique word and
  a plan between a core reset and its ``ALIGN``. It joins the paired run
  (``+test=core_reset,uw_threshold,params_mid_burst``), so the sign-off
  still has twelve runs.

``make fix1-source`` regenerated every case: all equal to the committed ones
but for the 310 and 194 hits that the new threshold rule takes away in
``config_plan`` and ``core_reset``, as before, and ``uw_threshold`` is
unchanged. On the copy's bench the RTL switched each burst once, close to
the change. In the stalled bursts of carriers 9 to 14 the hits stop at
k = 32 to 36. The symbols from there to about k = 45 had their words before
the change but were correlated after it, once credit returned.

=======================================  =====================  ==================
Design, copy's bench                     ``params_mid_burst``   Review's two cases
=======================================  =====================  ==================
Copy RTL, model and bench before         not written (warning)  2 and 2 failures
Copy RTL, now                            passes                 pass
Release 1.1 RTL                          346 hits by rule       not run
Copy with ``threshold_zero_searches``    346 hits by rule       not run
Release 1.1 ECO'd netlist                346 hits by rule       not run
Fixed netlist                            passes                 not run
=======================================  =====================  ==================

The 346 failures of release 1.1 are all hits by rule, on carriers 0, 1 and 3
from k = 16 before the first ``PARAMS`` can reach them, and on carriers 9 to
14 after the search is off. The netlists ran with ``make fix1-netlist-case``
in the simulator (``uw_threshold`` and ``params_mid_burst``, 10 s and 6 s on
the fixed netlist, which passed both; release 1.1's ECO'd netlist failed
them with 872 and 346).

``signoff run signoff/str_bank_fix1.toml --only
lock,design,bench,coverage,mutants,faults -j 4 --out
build/fix1/signoff-function2``:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 43 s
    PASS  bench        16 of 16 items passed, 79 s
    PASS  coverage     3 of 3 items passed, 81 s
    PASS  mutants      2 of 2 items passed, 298 s
    PASS  faults       5 of 5 items passed, 220 s
    SIGNOFF PARTIAL str_bank_fix1 (not signed off): 6 passed; ...

Mutants caught 28 of 30 and 20 of 20 in control logic, with the two
survivors listed above. In the faults group ``threshold_zero_searches``
failed the paired run with 193, 872 and 346 failures and ``config_plan``
with 310, and ``pointer_cleared_at_reset`` failed the paired run.

``make fix1-rule-bad-inputs`` passed: the bench passed ``params_mid_burst``
and failed a copy that allows each record only its first setting (71
failures) and one with each burst's settings numbered backwards (781). By
hand, a bench that accepted any hit of a record by rule passed both copies,
and passed ``params_mid_burst`` on the copy with ``threshold_zero_searches``
too, where the real bench finds 346. A bench that kept each record's
settings but not their order passed the reversed copy. The estimate of the
burst with the leak change was 2,424, against 2,457 had the ``PARAMS`` beat
leaked with the new x and 1,682 with x held at 0.

Not run or not checked:

- The upper end of each record's span is the case's own bound on how far a
  symbol lags (12 rounds, 60 for the stalled bursts), not a bound of the
  specification. A symbol that lagged more would fail the bench, and a
  wrong hit inside a span too wide would pass.
- Each burst is checked alone. That two bursts correlated in the same cycles
  switched at the same time is not checked.
- ``make ci-fix1`` was not run as such, because it writes into another run's
  folder. Its groups (lock, design, bench) passed in the run above.
- gatesim, equivalence and the layout groups were not rerun, because no RTL
  changed. The gate-level runs have no delays.
- The model still takes a configuration word in a dropped third beat, which
  the specification and the RTL drop. It warns, so no case holds one.
