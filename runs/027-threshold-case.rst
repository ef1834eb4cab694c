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
- A threshold written while a burst is active has no defined outcome in the
  specification, so the case changes it only between bursts.
