050: a mend for entries with B = 0, reverted
=============================================

After release 4.0, an entry with B = 0 and P = 1 was found by reading the
RTL to escape the rule for entries without estimate 0. The estimator runs
one round for every entry, and with P = 1 that round is the estimate round,
so estimate 0 comes although the burst has no round.

Commit ``47fbf2b`` mended it in ``eco/fix2.patch``: ``mode_estimate`` needs
B above 0, and ``unestimated`` also marks a burst with B = 0 at the end of
its one round. ``no_estimate_entries`` gained a carrier with (P = 1, B = 0)
and two legal bursts after it, whose beats come first in round r0, so that
an estimate made there comes before the round ends, and the P = B = 64
burst sent its second beat last in its estimate round. Two new faults
(``empty_burst_estimated``, ``empty_burst_unmarked``) and the two of run 048
failed the joined run at 16 and 20 carriers, and the twelve runs passed on
the mended RTL at both counts. The changed case failed on release 1.2's and
3.3's RTL with 136 check failures and on release 4.0's with 130, the B = 0
burst sending records past its end
(``runs/signoff/050-cases-on-older-rtl.txt``).

The case also showed that ``unestimated_estimate_round`` of run 048 had been
caught by the beat order of one round only: with the order that the added
carrier drew, it passed, until the P = B = 64 carrier's second beat was
placed last.

The three blocks were built again (6 minutes, two at a time). Their flows'
own reports: setup +69.6, +61.1 and +109.3 ps, hold at FF +7.8, +8.7 and
+8.2 ps. The own checks failed:

::

  str_bank_fix2:  FAIL: count: the manifest holds 62 groups, and the configuration 63
  grade:          FAIL utilization at the outline is 54.0%, not 53%
                  FAIL: count: the manifest holds 64 groups, and the configuration 62

The grade's synthesis gave 44,317 cells (19,082.2 um2) against release
4.0's 44,075, which put the starting utilization past the check's 54%. The
spare counts follow the placement and could have been set again, but the
grade's utilization needs a change of its own, and a second build, record
and release run did not fit in the session. Both commits were reverted
(``3a783a1``, ``a18c158``), so the code is release 4.0's, and the B = 0 case
stays a known weakness. The sign-off record run of the first block was
stopped before its end, and no figure was recorded.
