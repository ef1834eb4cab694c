051: entries with B = 0, and the grade's synthesis period
========================================================

An entry with B = 0 and P = 1 escaped release 4.0's rule for entries
without estimate 0: the estimator runs one round for every entry, and with
P = 1 that round is the estimate round, so estimate 0 came. The burst then
issued symbols past its end (``last`` at k = 2047) and waited at its first
estimate switch until the window overrun, which also abandoned the
carrier's next burst behind it in the context ring.

The case
--------

``empty_burst_next`` (16 and 20 carriers, joined to ``consecutive``) holds
the input under which this was seen: after the core reset, ``PARAMS`` and
the plan (s0, carrier, P, B) = (10, 0, 1, 0), (10, 15, 32, 100),
(76, 0, 45, 64), (376, 0, 57, 64) are written and committed before the
``ALIGN`` (L = 2048), every round is complete and ``out_ready`` stays high.
The B = 0 entry must send no record, and the three other bursts must be
sent in full. Run alone with the copy's bench at 0.947 ns
(``runs/signoff/051-empty-burst-next.txt``):

================================  ===============  ===============
RTL                               16 carriers      20 carriers
================================  ===============  ===============
release 4.0 (``29a4dbf``)         130 failures     130 failures
with the mend (``c0c8bee``)       pass             pass
================================  ===============  ===============

On release 4.0's RTL the B = 0 burst sends 128 records (k = 0 to 127) and
carrier 0's burst at 76 sends none of its 64; the burst at 376 and carrier
15's are sent in full. The fault ``empty_burst_unmarked`` fails the case
(3 check failures at 16 carriers); ``empty_burst_estimated`` passes it, as
the B = 0 burst is still marked, and fails ``no_estimate_entries``, whose
B = 0 carrier sends both beats first in its round r0.

The mend
--------

The mend of run 050 is applied again (``c0c8bee``, bringing back
``47fbf2b``): ``mode_estimate`` needs B above 0, and ``unestimated`` also
marks a burst with B = 0 at the end of its one round, so it sends no record
and frees its context. ``no_estimate_entries`` keeps its (P = 1, B = 0)
carrier and the two faults of run 050.

The grade's starting utilization
--------------------------------

With the mend, the grade's synthesis for area at 833 ps put its starting
utilization past the floorplan check's 53% +/- 1 point (run 050). We
synthesized the grade's netlist at other core periods to see what the
period costs, each with the project's synthesis script (area goal,
4 threads), and counted the cells' LEF area as the floorplan check does
(cells and macros of the netlist, plus 2,498 taps, over the 382.32 by
93.96 um core):

=================================  =======  ==============  ===========
Netlist                            Cells    Cell area, um2  Utilization
=================================  =======  ==============  ===========
release 4.0's RTL, 833 ps          44,095   19,313.0        53.97%
with the mend, 833 ps              44,317   19,339.2        54.04%
with the mend, 870 ps              43,766   19,294.1        53.91%
with the mend, 900 ps              43,722   19,290.2        53.90%
with the mend, 947 ps              43,342   19,266.2        53.84%
=================================  =======  ==============  ===========

The mend itself costs some 26 um2 (0.07 points), and release 4.0's grade
was already within 0.04 points of the limit. Four draws of synthesis at
947 ps (``-tries 4``) rated within 0.0% of each other, so another draw
does not move the count. From 833 to 870 ps synthesis takes 45 um2 off,
and little more beyond. The grade therefore synthesizes at 870 ps
(``GRADE_SYNTH_PERIOD_PS``, ``flow/grade_1200.mk``), while placement,
repair, routing and sign-off keep 833 ps; ``str_bank_fix2`` still
synthesizes at 947 ps. The build at 8 threads gave the same 43,766 cells,
and the floorplan check reads 53.9%.

Builds
------

The three blocks were built from the mended copy (``make -j 2 grade-views
n20-views``, then ``make fix2-views``). Their flows' own reports:

===================  ==================  ==============  =================
Block                Setup at SS         Hold at FF      Spare groups
===================  ==================  ==============  =================
``str_bank_fix2``    +69.6 ps            +7.8 ps         62 (was 63)
grade                +54.5 ps            +7.6 ps         65 (was 62)
derivative           +109.3 ps           +8.2 ps         56 (was 58)
===================  ==================  ==============  =================

Each own check passed but the spare count, which holds the number of
groups that the flow lays and follows the placed control logic. The counts
were set to the new ones, and the spare checks then passed: every
register's second group lies within 33.59 um (``str_bank_fix2``), 32.99 um
(grade) and 39.04 um (derivative), against reaches of 35, 35 and 40 um less
margins of 1, 1 and 0 um. The timing models agree with the flat blocks
within 2.0, 1.9 and 3.0 ps.

Records
-------

Each block's whole sign-off ran with ``--record``, one at a time at 8
threads (``runs/signoff/051-grade-record.txt``, ``051-fix2-record.txt``,
``051-n20-record.txt``). The grade (24 minutes) and ``str_bank_fix2`` (23
minutes) gave SIGNOFF PASS, 29 checks each.

The derivative's first record run failed one check, electrical, at 32
minutes (``runs/signoff/051-n20-record-slew.txt``)::

  FAIL  electrical   11 of 13 items passed, 626 s
        fail slew/func/SS: 2 pins over; worst rebuffer5292/Y 0.3239 ns (at most 0.32), rebuffer5157/Y 0.3238 ns (at most 0.32)

Both buffers drive a write-data bit of the window macros (``wd_in[54]``
and ``wd_in[55]``) to six macros along the row. The repair on the global
routes had met the 320 ps limit on them by its estimate, and sign-off's
extraction of the routed nets read them 1.2% over it. ``str_bank_fix2``'s
worst pin is of the same kind, at 312.4 ps; the grade's is at 232.8 ps. The
derivative's design repair now aims 10% under the limit (``SLEW_MARGIN =
10``, ``flow/config_n20.mk``), which inserted 17 buffers at placement and 2
on the global routes. Rebuilt (5 minutes), the derivative's worst slew at
SS reads 249.9 ps at sign-off's electrical check alone, its own checks pass
with the same 56 spare groups, and the flow's own report gives setup
+101.7 ps and hold +8.2 ps at FF.

The derivative's second record run gave SIGNOFF PASS, 29 checks, in 29
minutes (``runs/signoff/051-n20-record.txt``).

=========================  ======================  ======================  ======================
Figure                     ``str_bank_fix2``       1.2 GHz grade           20-carrier derivative
=========================  ======================  ======================  ======================
Synthesized cells          43,646 (was 43,534)     43,746 (was 44,075)     53,583 (was 53,807)
Placed cells               49,597 (was 49,427)     49,604 (was 50,382)     59,877 (was 60,938)
Hold buffers               1,123 (was 1,056)       909 (was 1,320)         1,257 (was 1,451)
Setup at SS                +70.7 ps (was +73.5)    +54.6 ps (was +58.1)    +101.7 ps (was +94.9)
Hold at FF                 +7.8 ps (was +6.6)      +7.6 ps (was +8.0)      +8.2 ps (was +7.2)
Power at TT                117.24 mW (was 117.18)  132.64 mW (was 132.64)  138.87 mW (was 138.89)
Static drop, VDD           1.70% (was 1.53%)       1.74% (was 1.98%)       1.70% (was 1.63%)
SLVT share                 1.30% (was 1.09%)       2.43% (was 2.96%)       1.10% (was 0.69%)
Starting utilization       53.9% (was 53.8%)       53.9% (was 54.0%)       53.1% (was 53.1%)
Spare groups               62 (was 63)             65 (was 62)             56 (was 58)
Routed wire                419,586 um              422,282 um              513,910 um
Context, worst group       2.0 ps (was 3.4)        1.9 ps (was 2.5)        3.0 ps (was 2.5)
Mutants                    28 of 30, 20 of 20      28 of 30, 20 of 20      27 of 30, 18 of 20
=========================  ======================  ======================  ======================

The figures in brackets are release 4.0's (run 048). Hold buffers are the
instances that hold repair names ``hold*`` in the routed DEF, as the hold
trace counts them (909 for the grade by ``make grade-hold-trace``). The
grade's setup slack fell by 3.5 ps, within 2% of its period of release
4.0's, with synthesis at 870 ps; its drop fell to 1.74% with 778 fewer
placed cells. The survivors of the mutant draw are release 4.0's two in
``str_bank_fix2`` and the grade (a CORDIC bit, carrier 0's
``push_slot[1]``) and five in the derivative: a CORDIC bit, window buffer
5's chip enable, carrier 16's head select in ``push_head``, and, in control
logic that the rule does not touch, carrier 2's ``est_active`` update and
carrier 13's ``tau_b`` select, the two that run 048 named. None is argued.
