048: entries without estimate 0, and the 1.056 GHz block built anew
===================================================================

Two inputs lost a carrier's later bursts. On release 1.2's RTL, which the
chip's 1.056 GHz block carried, a missing second beat in the last preamble
round of a burst held that burst as the carrier's head context until the
next ``ALIGN``. On every configuration, an entry with P = 0 or B below P did
the same although every beat came, because its last preamble round lies
outside the burst: ``mode_estimate`` never marks it, estimate 0 never comes,
and the head context is neither started nor freed.

Fix
---

``eco/fix2.patch`` now also sets ``lost`` for the slot that the estimator
leaves before its last preamble round, at the end of the burst's last round
or when the carrier's next burst starts first (``unestimated`` in
``str_scheduler``). The burst then ends without records as if estimate 0
were missing, and frees its context once its last round has passed. No
register is added. The model takes such an entry (it uses its burst number
and a context) and gives it no record. The twelve bench runs of the copy
passed unchanged before the new cases were added.

The 1.056 GHz block's spares hold 56 of the 528 flops that the missing-beat
logic needs, so the block is built anew as ``str_bank_fix2``: the copy with
both patches, synthesized and laid out at 947 ps on the kit as updated by the
grade's flow, in the frozen block's slot (``flow/fix2.mk``). The grade and
the derivative are rebuilt from the same copy. All builds ran on this
machine with 8 threads.

New cases
---------

``missing_beat_later`` and ``no_estimate_entries`` (``tests/README.rst``)
join the ``consecutive`` run at 16 and 20 carriers. Each run alone, with the
copy's bench (``runs/signoff/048-cases-on-older-rtl.txt``):

==========================  ======================  =======================  ==============
RTL                         ``missing_beat_later``  ``no_estimate_entries``  Carriers
==========================  ======================  =======================  ==============
Release 1.2 (fix1 copy)     FAIL, 4 checks          FAIL, 7 checks           16
Release 3.3 (``3acfc89``)   PASS                    FAIL, 7 checks           16 and 20
This fix                    PASS                    PASS                     16 and 20
==========================  ======================  =======================  ==============

On release 1.2's RTL the bursts of carrier 13 at rounds 200 and 450 and the
m = 2 burst of carrier 2 send nothing. On both older RTLs the six legal
bursts of carriers 0 to 2 send 0 of 64 records. Two new faults,
``no_unestimated`` and ``unestimated_estimate_round`` (the rule one round
too wide, which kills the legal P = B = 64 burst), fail the joined run with
7 and 2 check failures.

str_bank_fix2
-------------

The first build passed sign-off whole but failed its own spare check. At
947 ps the spare reach is 40 um, and the flow laid 52 groups for 39 um. The
south band's second group fell on the FIFO macros and moved 7.6 um west, to
x = 18.8 um, so the next group east stood 31.3 um away at x = 50.0 um:

::

  FAIL: count: the manifest holds 52 groups, and the configuration 62
  FAIL: reach: register u_farrow.g_rail\[0\].h2\[2\]$_DFF_P_ has its second-nearest
        group spare_s04 at 40.28 um, beyond 39.0 um (reach 40.0 um less 1.0 um)

The block now lays the grade's groups, for the reach at 833 ps
(``SPARE_REACH_PERIOD``, 35 um, 19.0 um apart in the south band), which
puts a group at x = 40.5 um beside the FIFO macros. The second build has 63
groups, every register has two within 34 um, and every own check passes.

=============================  ======================  ======================  ======================
Figure                         Release 1.2 block       First build             Second build
=============================  ======================  ======================  ======================
Setup at SS                    +58.4 ps                +72.4 ps                +73.5 ps
Hold at FF                     +9.8 ps                 +7.5 ps                 +6.6 ps
Power at TT                    117.0 mW                117.5 mW                117.2 mW
Placed cells                   53,252                                          49,427
Starting utilization           57.1%                                           53.8%
Static drop, VDD and VSS       2.26% and 1.20%                                 1.53% and 1.08%
SLVT share                     0.91%                   1.46%                   1.09%
Spare groups, reach held       48, 40 um               52, 39 um (fails)       63, 34 um
Scan pin to chain end          158.1 um                                        75.4 um
Context, worst group                                                           3.4 ps
Mutants                                                28 of 30, 20 of 20      28 of 30, 20 of 20
=============================  ======================  ======================  ======================

The release 1.2 block is the frozen routed block after the kit update ECO,
whose placement kept the frozen block's density, so its cell count and
utilization are not comparable. The second build gave SIGNOFF PASS with
``--record`` (29 checks, ``runs/signoff/048-fix2-record.txt``). Its two
mutant survivors are the grade's of release 3.3 (a CORDIC bit and carrier
0's ``push_slot[1]``).

Grade and derivative
--------------------

Both were rebuilt from the copy with the fix and signed off whole with
``--record`` (``runs/signoff/048-grade-record.txt``,
``048-n20-record.txt``): SIGNOFF PASS, 29 checks each. The grade's own checks
passed. The derivative's passed but for the spare count, since its flow now
lays 58 groups against the 57 that ``flow/n20.mk`` held; the count was set
to 58. Against release 3.3 (run 046):

=========================  ========================  ========================
Figure                     1.2 GHz grade             20-carrier derivative
=========================  ========================  ========================
Synthesized cells          44,075 (was 43,930)       53,807 (was 53,547)
Placed cells               50,382 (was 48,531)       60,938 (was 56,832)
Hold buffers               1,320 (was 978)           1,451 (was 1,404)
Setup at SS                +58.1 ps (was +54.7)      +94.9 ps (was +76.9)
Hold at FF                 +8.0 ps (was +8.1)        +7.2 ps (was +8.3)
Power at TT                132.64 mW (was 132.15)    138.89 mW (was 138.70)
Static drop, VDD           1.98% (was 1.88%)         1.63% (was 1.73%)
SLVT share                 2.96% (was 2.57%)         0.69% (was 0.78%)
Starting utilization       54.0% (was 53.9%)         53.1% (was 53.1%)
Routed wire                434,120 um (was 421,434)  531,880 um (was 524,844)
Context, worst group       2.5 ps (was 1.5)          2.5 ps (was 2.5)
Mutants                    28 of 30, 20 of 20        27 of 30, 18 of 20
=========================  ========================  ========================

The derivative's setup is back within 0.4% of its period of release 3.2's
(+98.3 ps). The grade's drop is 0.02% under its 2.0% goal and its starting
utilization at the floorplan check's 54%, so neither has room left. Placed
cells rose 3.8% and 7.2% where synthesis added 0.3% and 0.5%. Hold buffers
account for 342 and 47 of the new cells, and the rest was not traced. The
derivative's five mutant survivors are new draws, two of them in control
logic that the fix does not touch (carrier 2's ``est_active`` update and
carrier 13's ``tau_b`` select). None is argued.

``make ci`` from a fresh clone with an empty HOME at commit ``85267f1``
passed 21 of 21 steps in 20.5 minutes, beside the grade's and the
derivative's record runs.


Also seen
---------

- ``make -n signoff`` runs its recursive lines, so it emptied the build
  folder while the first builds ran. They were started again from empty.
- ``make signoff`` now builds the four configurations two at a time after
  their sources, and the input checksums of the patched copies are written
  under unique names, so that two makes can check them at once. A copy made
  again keeps the dates of unchanged files, so new cases no longer start
  synthesis again.
- Read from the RTL after the builds: an entry with B = 0 and P = 1 is not
  marked. The estimator runs one round for it, its estimate 0 comes, and it
  issues symbols past its end until it waits at the first estimate switch,
  which only the window overrun ends, so the carrier's next burst waits too.
  The specification states the rule for P = 0 and for B of 1 to P - 1 only.
  Run 050 simulated it and tried a mend.
- The rule's case of a next burst that starts first needs overlapping
  bursts of one carrier, which the plan's rules forbid. No case holds it,
  and a mutant that drops it would survive.
