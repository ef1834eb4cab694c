046: grade and derivative of release 3.3, SRAM-input hold
=========================================================

The 1.2 GHz grade and the 20-carrier derivative were built from release
3.3's copy (release 1.2's with ``eco/fix2.patch``, ``make grade-views`` and
``make n20-views``) with release 3.2's flows and one change for finding L24,
then signed off whole with ``--record``. The grade missed two of its own
floorplan checks and the derivative its mutant bar, and the fixes below
followed. All builds ran on this machine with 8 threads.

SRAM-input hold (L24)
---------------------

Release 3.2's flow built the release 3.3 copy first, in a worktree at
commit ``1194736``. On the derivative, ``make n20-hold-path`` traced the
SRAM input that the global-route estimate read furthest above sign-off among
those under 20 ps in sign-off, ``u_window.g_buffer[1]``'s ``addr_in[5]``,
at FF (ps, fF):

=========================================  ===================  ===================
Step                                       Global-route est.    Sign-off's SPEF
=========================================  ===================  ===================
Launch clock at ``addr_q[13]``             203.92               207.74
Flop's output load                         11.18 fF             8.21 fF
Clock to output                            54.14                47.11
Data after the launch clock                77.39                69.33
SRAM group, pair buffer's input            166.54               172.82
Capture clock at the SRAM                  200.01               206.49
Hold slack                                 +23.30               +12.58 (sign-off +12.62)
=========================================  ===================  ===================

Two parts make the 10.7 ps. The estimate clocks the SRAM 6.5 ps early,
nearly all of it on the SRAM group's nets (root, branch and pair), and
prices the flop's short output net 36% heavier than the extraction, 8.1 ps
of data delay. The global route's guides held 180 um of the group's west
branch on M4, and the router laid it on M6 and M7 (246 and 61 um) at twice
the spacing, with signal wires on the neighbouring tracks beyond.

Both clock parts were changed in the flow: clock nets are routed globally
from M6 (``MIN_CLK_ROUTING_LAYER``), and the register trunk and the SRAM
group keep four spacings on M4 to M7 (``CLOCK_TRUNK_SPACING``,
``flow/sram_clock.tcl``). Each was also built alone on the derivative.
Macro input pins at FF, global-route estimate less sign-off (ps), from
``make n20-hold-correlation`` and ``make grade-hold-correlation``:

=====================  ==========  ============================  ============================  ================
Build                  Mean        Estimate under 20 ps          Sign-off under 20 ps          Worst, sign-off
=====================  ==========  ============================  ============================  ================
Derivative, 3.2 flow   +7.58       10 pins, -2.56 to +3.42       53 pins, -2.56 to +10.69      +12.62
M6 alone               +12.00      2 pins, +7.60 to +8.98        201 pins, +3.87 to +22.98     +8.56
Four spacings alone    +8.86       3 pins, +1.19 to +3.77        80 pins, +1.19 to +12.54      +11.94
Both (this release)    +2.16       19 pins, -4.48 to +3.06       28 pins, -2.01 to +5.87       +15.04
Grade, 3.2 flow        +13.83      2 pins, +0.42 to +1.29        3 pins, +0.42 to +2.64        +17.10
Grade, both            +9.75       1 pin, +0.05                  1 pin, +0.05                  +17.55
=====================  ==========  ============================  ============================  ================

Either change alone left the estimate further from sign-off. With both, the
capture clock of the traced pin agrees within 0.7 ps (205.26 against
205.92 ps), and every SRAM input that the last repair sees under 20 ps lies
within the 5 ps margin of sign-off, the most at +3.06 ps. Four of the
derivative's SRAM inputs read 5.2 to 5.9 ps above sign-off where sign-off
has 15.2 to 19.4 ps; the estimate put them above 20 ps, so the repair left
them. The heavier output load remains (``we_in`` of buffer 7: 10.95
against 8.08 fF), and the write-data pins of the window's macros still
read up to 47.5 ps above sign-off in the derivative and 54.3 ps in the
grade. Where they read more than 10 ps above, sign-off has at least 33.5
and 59.1 ps.

Grade floorplan: utilization and spare reach
--------------------------------------------

The grade keeps the 1.056 GHz grade's outline, so the fix's 528 flops, 48
clock gates and their logic (+339 um2 as synthesized) raised its starting
utilization to 54.3%, over the floorplan check's 53% +/- 1 point. The
check also failed spare reach:

::

  FAIL utilization at the outline is 54.3%, not 53%
  FAIL: reach: register u_egress.u_sync_read_pointer.stage1\[3\]$_DFF_P_ has its
  second-nearest group spare_s00 at 34.40 um, beyond 34.0 um (reach 35.0 um less 1.0 um)

Synthesis at 833 ps had time to spare by its own estimate, so we tried
its area builds on the grade's netlist (cell area by the check's count):

==========================  ===========  ============
Synthesis                   Cells, um2   Utilization
==========================  ===========  ============
Balanced (release 3.2)      19,439.9     54.32%
Area goal                   19,428.2     54.29%
Higher effort               19,408.7     54.23%
Higher effort, area goal    19,369.0     54.12%
Longest search, area goal   19,306.1     53.95%
==========================  ===========  ============

The grade now synthesizes with the last (``SYNTH_GOAL = area``,
``tools/synth.tcl``), in four minutes instead of half a minute, and setup
after routing fell by 12.0 ps to +54.7 ps, within 2% of the period.

The unreached register sat beside the FIFO macros at the west end of the
core. The south band's first group cannot stand there and passes the
macros to x = 14.1 um, which left the end column's group alone within
reach. When a band's end group must pass a macro, ``flow/spares.tcl``
now gives the end column a second group at that band's edge; the grade
lays 62 groups, and the farthest second group is 33.26 um away.

Mutants of the fix at both counts
---------------------------------

Sign-off's own mutant draw failed on the derivative, 25 of 30 caught
against a bar of 26. Two survivors were in the fix's logic, on carriers on
which no run ended a burst: carrier 0's third slot never storing its
missing word, and carrier 9 clearing its third slot on a take into its
first. On the grade a third one survived, carrier 8 ending a burst whose
round r0 - 1 is missing as soon as the estimate bus reads below 1024. Two
new runs were written from the specification, at both counts
(``tests/README.rst``): ``missing_beat_ring`` ends a burst in each slot of
a carrier's ring and takes the slots again, and ``missing_beat_start``
misses round r0 - 1 on every carrier right after another carrier's low
estimate. Each survivor fails its run with 2 check failures, and the
derivative's draw now passes.

Survivors that remain, none in the fix's logic:

- grade: a CORDIC stage's difference bit, carrier 0's estimate count on a
  push-slot bit, carrier 6's free flag with its count term stuck;
- derivative: a CORDIC stage's difference bit, window buffer 5's chip
  enable stuck at 1, carrier 16's head compare for an estimate push,
  carrier 2's estimate slot activity, carrier 13's second tau on a pop.

The derivative's five are release 3.2's, argued in ``tests/README.rst``
against release 3.2's RTL. The grade's three were not argued, and no test
was written for them.

Records against release 3.2
---------------------------

Both blocks gave SIGNOFF PASS with ``--record``, and every own check and
the output acceptance runs passed. The grade's bench, coverage and mutant
figures were recorded again with ``--only`` after the two new runs. Its
own checks were cut off in that record run when the new runs' source made
the flow start again, and the floorplan stage failed in that partial
rebuild; after ``make grade-views`` rebuilt the block, which gave the same
slacks, ``make grade-checks`` passed every group
(``runs/signoff/046-grade-record.txt``, ``046-n20-record.txt``).

========================  ======================  ======================  ======================  ======================
Figure                    Grade, 3.2              Grade, 3.3              Derivative, 3.2         Derivative, 3.3
========================  ======================  ======================  ======================  ======================
Synthesized cells         43,394                  43,930                  50,472                  53,547
Placed cells              48,405                  48,531 (+0.3%)          56,792                  56,832 (+0.1%)
Power at TT               132.35 mW               132.15 mW (-0.2%)       138.70 mW               138.70 mW (0.0%)
Hold buffers              909                     978                     1,442                   1,404
Hold buffers a flop       0.093                   0.095                   0.123                   0.113
Setup at SS               +66.7 ps                +54.7 ps                +98.3 ps                +76.9 ps
Hold at FF                +8.1 ps                 +8.1 ps                 +6.5 ps                 +8.3 ps
Routed wire               400,393 um              421,434 um              507,574 um              524,844 um
Starting utilization      53.4%                   53.9%                   52.2%                   53.1%
Spare groups              61                      62                      55                      57
========================  ======================  ======================  ======================  ======================

The derivative's setup fell by 21.4 ps, 2.3% of its 947 ps period and more
than the 2% asked. Sign-off's two worst paths lie 0.3 ps apart:

::

  +76.9 ps  u_farrow.mu[2][2] -> u_farrow.g_rail[1].h2[11]
  +77.2 ps  u_scheduler.g_carrier[4].head[0] -> u_scheduler.g_carrier[4].position[21]

The first is in the Farrow interpolator, which the fix does not touch; the
fix changed the scheduler's text, so synthesis drew the whole netlist anew
and the placement moved. The second runs through the carrier's issue
logic, to which the fix adds the missing-word compare and the end terms,
into a register behind the issue clock gate, whose clock arrives 61 ps
before the launching flop's. The repair on the global routes aims for
40 ps of setup, and the routed block came out 37 ps above that, where
release 3.2's came out 58 ps above. We left the margin at +76.9 ps; the
grade, with the same logic at 833 ps, fell by 12.0 ps.
Synthesized cells grew 1.2% and 6.1% with the fix's
registers, and placed cells by 0.3% and 0.1%, because hold repair spent
fewer buffers.

Not checked here: the new runs on release 3.2's RTL, and the CORDIC and
SRAM survivors above.
