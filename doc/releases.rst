Releases
========

Ten releases of ``str_bank`` have been signed off for the hub chip. The
first three are at 1.056 GHz. Release 1.0 delivered the frozen block and the
ECO'd block that absorbs the late kit update. Release 1.1 added spare cells to
the base layers, and release 1.2 used five of them for a metal-only fix of the
unique-word threshold. Release 2.0 adds a 1.2 GHz grade of release 1.2's
function for the chip's 2.4 GS/s variant, in the same slot. Release 3.0
adds a 20-carrier derivative for the chip's 80-carrier variant, in a slot
of its own, and gives the grade spares at its own reach and a stronger
grid. Release 3.1 stitches the grade's and the derivative's scan chains
from their fixed pins and completes the derivative's bench, release 3.2
recovers the area that their hold repair spent, and release 3.3 specifies
and fixes what a missing second beat does, in the grade and the derivative.
Release 4.0 builds the 1.056 GHz block anew with that rule, and gives all
three the rule for entries whose estimate 0 cannot come, which release 4.1
extends to entries with B = 0.

A release is named by the commit at which ``make signoff`` signed it off, so
``git checkout COMMIT && make signoff`` rebuilds it from an empty build
folder. Later commits of a release changed only documents and run records.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 45 25

   * - Release
     - Signed off at
     - Run
     - Configurations
     - Last commit of the release
   * - 1.0
     - ``e56ce86``
     - 023
     - ``str_bank``, ``str_bank_eco``
     - ``f5093d8``
   * - 1.1
     - ``5229dd1``
     - 026
     - ``str_bank``, ``str_bank_eco`` (with spare cells)
     - ``89d9971``
   * - 1.2
     - ``2c45af8``
     - 030
     - ``str_bank``, ``str_bank_eco``, ``str_bank_fix1`` (threshold fix)
     - ``ea2d013``
   * - 2.0
     - ``2b2ffc0``
     - 034
     - ``str_bank_1200`` (1.2 GHz grade), with release 1.2's three
     - ``4fd63a3``
   * - 3.0
     - ``f62b51f``
     - 040
     - ``str_bank_n20`` (20-carrier derivative), the grade renewed, with
       release 1.2's three
     - ``5e90b7a``
   * - 3.1
     - ``adaf2f3``
     - 042
     - the grade and the derivative with scan chains from their fixed
       pins, with release 1.2's three
     - ``73e007d``
   * - 3.2
     - ``c8d10b7``
     - 044
     - the grade and the derivative with chains ordered by clock leaves
       and one hold margin, with release 1.2's three
     - ``95e6d41``
   * - 3.3
     - ``3acfc89``
     - 047
     - the grade and the derivative with the missing-beat fix, with
       release 1.2's three
     - ``0494bd6``
   * - 4.0
     - ``29a4dbf``
     - 049
     - ``str_bank_fix2`` (the 1.056 GHz block built anew with the
       missing-beat rule), the grade and the derivative with the rule for
       entries without estimate 0, and the frozen block
     - ``fb451e6``
   * - 4.1
     - ``3e96f44``
     - 052
     - ``str_bank_fix2``, the grade and the derivative with the rule for
       entries with B = 0, each laid out anew, and the frozen block
     - see the README

Every release was signed off the same way, release 3.0 but for one open
own check, which release 3.1 closed. ``make signoff`` rebuilt every
configuration from an empty build folder and ran its whole sign-off under
the release bars (``signoff run --release``), which repeat every recorded
figure. Only SIGNOFF PASS for every configuration, with the project's own
checks passing, makes a release, and ``signoff/pending`` was empty each time.

Timing through the SRAMs, their power and the IR drop rest on the kit's
typical-only macro views and on the specification's SRAM power, so those
figures are estimates in every release.

Release 4.1
-----------

Release 4.1 gives every configuration that the chip takes the rule for
entries without estimate 0 for every B below P: an entry with B = 0, whose
one estimator round made estimate 0 where P = 1, gets no estimate, sends no
record and frees its context, so its carrier's next bursts are sent in full
(``doc/interface.rst``, Frame plan; ``doc/plan.rst``, Missing second beat).
The new case ``empty_burst_next`` fails on release 4.0's RTL at 16 and 20
carriers and passes on release 4.1's (run 051).

``str_bank_fix2``, the grade and the derivative are each laid out anew from
the mended copy, in the same slots, with the same frames, pins and macro
placement. Every mask is new. The grade now synthesizes at 870 ps, so that
its starting utilization stays within a point of 53%, and is laid out and
signed off at 833 ps. The derivative's design repair aims 10% under the slew
limit, after its first record run failed sign-off's slew check on two
write-data nets by 1.2%.

``make signoff`` at commit ``3e96f44`` rebuilt the frozen block,
``str_bank_fix2``, the grade and the derivative from an empty build folder,
two builds at a time, and each gave SIGNOFF PASS under the release bars with
every recorded figure repeated, the last three against run 051. Every own
check and the output acceptance runs passed, and ``signoff/pending`` is
empty (run 052, ``runs/052-release-4.1.rst``). The figures below are run
051's, against release 4.0's (run 048).

======================  ======================  ======================  ======================
Figure                  ``str_bank_fix2``       1.2 GHz grade           20-carrier derivative
======================  ======================  ======================  ======================
Setup at SS             +70.7 ps (was +73.5)    +54.6 ps (was +58.1)    +101.7 ps (was +94.9)
Hold at FF              +7.8 ps (was +6.6)      +7.6 ps (was +8.0)      +8.2 ps (was +7.2)
Power at TT             117.2 mW (was 117.2)    132.6 mW (was 132.6)    138.9 mW (was 138.9)
Placed cells            49,597 (was 49,427)     49,604 (was 50,382)     59,877 (was 60,938)
Hold buffers            1,123 (was 1,056)       909 (was 1,320)         1,257 (was 1,451)
Static drop, VDD        1.70% (was 1.53%)       1.74% (was 1.98%)       1.70% (was 1.63%)
SLVT share              1.30% (was 1.09%)       2.43% (was 2.96%)       1.10% (was 0.69%)
Starting utilization    53.9% (was 53.8%)       53.9% (was 54.0%)       53.1% (was 53.1%)
Spare groups            62 (was 63)             65 (was 62)             56 (was 58)
Scan pin to chain end   at most 110.6 um        at most 65.6 um         at most 120.8 um
Context, worst group    2.0 ps                  1.9 ps                  3.0 ps
Mutants                 28 of 30, 20 of 20      28 of 30, 20 of 20      27 of 30, 18 of 20
======================  ======================  ======================  ======================

Known weaknesses of release 4.1:

- The grade synthesizes at 870 ps to start at 53.91%, 0.09 points under
  the floorplan check's limit, so logic added to its outline needs area
  found elsewhere.
- ``str_bank_fix2``'s worst slew is 312.4 ps against the 320 ps limit, on a
  write-data net of the window macros, and it and the grade repair slew to
  the limit itself; only the derivative keeps a margin.
- The grade has 2.2% and the derivative 5.4% more placed cells than in
  release 3.3, with fewer hold buffers. The rise was not traced.
- ``str_bank_fix2`` lays the grade's spare rule, for a 35 um reach, because
  at its own 40 um reach the rule left a 31 um gap where a group moved off
  the FIFO macros (run 048). The rule is unchanged.
- Sign-off's mutant draw leaves two survivors in ``str_bank_fix2`` and the
  grade and five in the derivative, none argued.
- The rule's case of a burst whose carrier's next burst starts before its
  last preamble round needs overlapping bursts, which the plan forbids, and
  no case holds it.
- The estimate of the SRAM write-data pins against sign-off was not
  measured again.
- The chains ordered by clock leaves stay longer than release 3.1's.
- ``make ci`` takes 22.6 minutes alone, over the 20 minutes that it aims
  at (run 052).

Release 4.0
-----------

Release 4.0 gives every configuration that the chip takes the rule of
Missing beats (``doc/interface.rst``), and the rule that an entry whose
estimate 0 cannot come (P = 0 or B below P) sends no record and frees its
context once its last round has passed, so the carrier's other bursts are
sent in full. ``eco/fix2.patch`` now marks such a burst as one whose
estimate 0 is missing (``doc/plan.rst``, Missing second beat; run 048).

The 1.056 GHz block's spares cannot hold the missing-beat logic, so it is
built anew as ``str_bank_fix2``: the copy with both patches at 947 ps on
the kit as updated, by the grade's flow, in the frozen block's slot with
release 1.0's frame. It lays the grade's spare groups. Every mask is new.
The kit update ECO and the metal-only threshold fix, which gave the chip
its 1.056 GHz views up to release 3.3, are no longer built or signed off,
and their scripts run at commit ``3acfc89``. The grade and the derivative
are rebuilt from the same copy.

``make signoff`` at commit ``29a4dbf`` rebuilt the frozen block,
``str_bank_fix2``, the grade and the derivative from an empty build folder,
two builds at a time, and each gave SIGNOFF PASS under the release bars with
every recorded figure repeated, the last three against run 048. Every own
check and the output acceptance runs passed, and ``signoff/pending`` is
empty (run 049, ``runs/049-release-4.0.rst``). The figures below are run
048's, against release 1.2's block and release 3.3's grade and derivative.

======================  ======================  ======================  ======================
Figure                  ``str_bank_fix2``       1.2 GHz grade           20-carrier derivative
======================  ======================  ======================  ======================
Setup at SS             +73.5 ps (1.2: +58.4)   +58.1 ps (was +54.7)    +94.9 ps (was +76.9)
Hold at FF              +6.6 ps (1.2: +9.8)     +8.0 ps (was +8.1)      +7.2 ps (was +8.3)
Power at TT             117.2 mW (1.2: 117.0)   132.6 mW (was 132.2)    138.9 mW (was 138.7)
Placed cells            49,427                  50,382 (was 48,531)     60,938 (was 56,832)
Hold buffers            1,056                   1,320 (was 978)         1,451 (was 1,404)
Static drop, VDD        1.53% (1.2: 2.26%)      1.98% (was 1.88%)       1.63% (was 1.73%)
SLVT share              1.09% (1.2: 0.91%)      2.96% (was 2.57%)       0.69% (was 0.78%)
Starting utilization    53.8%                   54.0% (was 53.9%)       53.1% (was 53.1%)
Spare groups            63                      62                      58 (was 57)
Scan pin to chain end   at most 75.4 um         at most 82.5 um         at most 123.4 um
Context, worst group    3.4 ps                  2.5 ps                  2.5 ps
Mutants                 28 of 30, 20 of 20      28 of 30, 20 of 20      27 of 30, 18 of 20
======================  ======================  ======================  ======================

Known weaknesses of release 4.0:

- The grade's static drop is 1.98% against its sign-off goal of 2.0%, and
  its starting utilization 54.0% against the floorplan check's 54%, even
  with synthesis for area.
- The grade has 3.8% and the derivative 7.2% more placed cells than in
  release 3.3, where synthesis added 0.3% and 0.5%. Hold buffers account
  for 342 and 47 of them. The rest was not traced.
- ``str_bank_fix2`` lays the grade's spare groups, for a 35 um reach,
  because at its own 40 um reach the spare rule left a 31 um gap where a
  group moved off the FIFO macros (run 048). The rule is unchanged.
- Sign-off's mutant draw leaves two survivors in ``str_bank_fix2`` and the
  grade and five in the derivative, none in the rule's new logic and none
  argued.
- The rule's case of a burst whose carrier's next burst starts before its
  last preamble round needs overlapping bursts, which the plan forbids, and
  no case holds it.
- The estimate of the SRAM write-data pins against sign-off was not
  measured again.
- The chains ordered by clock leaves stay longer than release 3.1's.

Release 3.3
-----------

Release 3.3 states what a carrier that misses its second beat in a round
does to its bursts (``doc/interface.rst``, Missing beats): a burst ends at
its first symbol that needs the missing word or estimate, sending a prefix
of its records, and every other burst leaves in full and within the latency
bound. Release 3.2's RTL instead held a burst without its first estimate
as the carrier's head context until the next ``ALIGN``. ``eco/fix2.patch``
fixes the scheduler in release 1.2's copy (``doc/plan.rst``, Missing second
beat; run 045), and the 1.2 GHz grade and the 20-carrier derivative are
built from the copy with both patches. The fix needs 33 flops a carrier
beside the context registers, and the 1.056 GHz block has 56 spare flops
within reach, so release 3.3 kept that block's release 1.2 layout. The grade and the
derivative also route their clock nets globally from M6 and space the
register trunk and the SRAM clock group four tracks, so that the estimate
on which the last hold repair runs reads the SRAM inputs as sign-off does
(run 046).

``make signoff`` at commit ``3acfc89`` rebuilt all five configurations from
an empty build folder, and each gave SIGNOFF PASS under the release bars
with every recorded figure repeated, the grade's and the derivative's
against run 046. Every own check and the output acceptance runs passed, and
``signoff/pending`` is empty (run 047, ``runs/047-release-3.3.rst``). The
figures below are run 046's, against release 3.2's.

======================  ========================  ========================
Figure                  1.2 GHz grade             20-carrier derivative
======================  ========================  ========================
Hold buffers            978 (was 909)             1,404 (was 1,442)
Hold buffers a flop     0.095 (frozen 0.425)      0.113 (frozen 0.425)
Placed cells            48,531 (was 48,405)       56,832 (was 56,792)
Power at TT             132.2 mW (was 132.3)      138.7 mW (was 138.7)
Setup at SS             +54.7 ps (was +66.7)      +76.9 ps (was +98.3)
Hold at FF              +8.1 ps (was +8.1)        +8.3 ps (was +6.5)
Static drop, VDD        1.88%                     1.73%
SLVT share              2.57%                     0.78%
Starting utilization    53.9% (was 53.4%)         53.1% (was 52.2%)
Routed wire             421,434 um (was 400,393)  524,844 um (was 507,574)
Scan pin to chain end   at most 71.9 um           at most 123.2 um
Context, worst group    1.54 ps                   2.52 ps
Mutants                 28 of 30, 19 of 20        27 of 30, 18 of 20
======================  ========================  ========================

Known weaknesses of release 3.3:

- The derivative's setup margin fell by 21.4 ps to +76.9 ps, 2.3% of its
  period, where the fix's text drew the netlist anew: a Farrow path and a
  scheduler issue path with the fix's end terms now lead (run 046).
- The grade holds its starting utilization at 53.9% only by synthesis for
  area, which takes four minutes in place of half a minute. More logic at
  this outline would fail the floorplan check's 54%.
- Sign-off's mutant draw leaves three survivors in the grade, none argued
  unreachable, and release 3.2's five in the derivative, argued in
  ``tests/README.rst`` against release 3.2's RTL. None is in the fix's
  logic (run 046).
- The global-route estimate still reads the window macros' write-data pins
  up to 54.3 ps (grade) and 47.5 ps (derivative) above sign-off, where
  sign-off has at least 59.1 and 33.5 ps, and prices the launch flops'
  output nets into the SRAMs about a third heavier. The SRAM inputs take
  157 and 457 hold buffers, and the ``in_data`` port registers 211 and 162.
- The chains ordered by clock leaves stay longer than release 3.1's, as in
  release 3.2.

Release 3.2
-----------

Release 3.2 recovers the area that hold repair spent in the grade and the
derivative, at its causes. A trace of every hold buffer by the endpoint it
protects showed that three quarters sat on scan hops, and none on a hop
between two flops of one clock leaf: once the tree is built, both blocks now
stitch their chains leaf by leaf (``flow/scan_order.tcl``). The derivative's
10 ps hold margin answered a 7 ps disagreement on the ``in_data`` port
registers that came from the flow's report after routing, which estimated
the routed wires from the placement with the wire values alone: every stage
of both blocks now estimates with the extraction rules, the report reads
sign-off's extractor with each corner alone and agrees with sign-off on
those registers within 0.24 ps, and both repair with the block's margin of
5 ps.
The repair on the global routes aims for 40 ps of setup, so that setup
stays within 2% of the period of release 3.1's, and chain 15 runs along its
column (``doc/plan.rst``, Hold repair at its causes; run 043). The 1.056
GHz configurations are release 1.2's, byte for byte.

``make signoff`` at commit ``c8d10b7`` rebuilt all five configurations from
an empty build folder, and each gave SIGNOFF PASS under the release bars
with every recorded figure repeated, the grade's and the derivative's
against run 043. Every own check and the output acceptance runs passed, and
``signoff/pending`` is empty (run 044, ``runs/044-release-3.2.rst``).

======================  ========================  ========================
Figure                  1.2 GHz grade             20-carrier derivative
======================  ========================  ========================
Hold buffers            909 (was 3,913)           1,442 (was 5,751)
Hold buffers a flop     0.093 (frozen 0.425)      0.123 (frozen 0.425)
Placed cells            48,405 (was 52,152)       56,792 (was 62,056)
Power at TT             132.3 mW (was 132.8)      138.7 mW (was 139.0)
Setup at SS             +66.7 ps (was +48.4)      +98.3 ps (was +51.3)
Hold at FF              +8.1 ps (was +5.7)        +6.5 ps (was +7.3)
Static drop, VDD        1.78%                     1.89%
SLVT share              1.56%                     1.27%
Routed wire             400,393 um (was 389,216)  507,574 um (was 497,120)
Scan wire, routed       29,954 um (was 18,079)    36,224 um (was 21,710)
Scan pin to chain end   at most 57.5 um           at most 122.8 um
Context, worst group    1.42 ps                   2.97 ps
Mutants                 28 of 30, 20 of 20        27 of 30, 18 of 20
======================  ========================  ========================

Known weaknesses of release 3.2:

- The chains ordered by leaves are longer: 29,954 um of scan wire in the
  grade and 36,224 um in the derivative, against 18,079 and 21,710 um,
  and the routed wire grew by 2.9% and 2.1%. The hops are the launch
  flops' functional outputs, so the extra wire also loads them in
  functional mode.
- Power fell by 0.3% and 0.2% only. The SRAMs take 112.8 and 119.8 mW of
  it, and the removed buffers switched with flops that change rarely.
- The ``in_data`` port registers still take 171 and 183 hold buffers: their
  clock arrives about 36 ps after the registers' mean, from which the
  port's 0 ps minimum input delay counts. An earlier leaf for them is a
  tree change that this release does not make.
- The SRAM inputs still take 218 and 445 hold buffers, and the last
  repair's estimate reads their hold up to 63 ps above sign-off, up to 7.1
  ps where it binds. No SRAM pin fails: the derivative's worst holds by
  +6.5 ps, which is also its worst hold and 0.8 ps under release 3.1's.
  The 5 ps margin does not cover that class by correlation.
- The last repair's estimate reads the derivative's port registers 4.4 ps
  under to 4.8 ps over sign-off. The report after routing agrees within
  0.1 ps, but it comes after the repair.
- The 40 ps setup margin at global route makes the repair size cells
  together: 2,412 in the released grade, +0.2% of cell area.
- The derivative's static drop on VDD rose from 1.72% to 1.89%, within its
  2.5% share.

Release 3.1
-----------

Release 3.1 changes how the grade and the derivative stitch their scan
chains. Both fix every pin from release 1.0's frame before placement, so
the flow skipped the placement on which the stitch cut its bands, and
chains started and ended up to 388 um from their pins. They are now
stitched after the global placement with pins, each chain from the flop
nearest its ``scan_in`` pin to the one nearest its ``scan_out`` pin, with
a port buffer on each scan port, and the floorplan check holds every scan
pin within 160 um of its chain's end in every configuration (``doc/plan.rst``,
Scan chains at fixed pins; run 041). The grade's timing model now agrees
with its flat block within 1.3 ps in every port group, which closes
release 3.0's open own check. The derivative's bench sends tags 20 to 31
in mid-traffic, runs ``config_plan`` at 20 carriers and kills two more
mutants. The 1.056 GHz configurations are release 1.2's, byte for byte.

``make signoff`` at commit ``adaf2f3`` rebuilt all five configurations from
an empty build folder, and each gave SIGNOFF PASS under the release bars
with every recorded figure repeated, the grade's and the derivative's
against run 041. Every own check and the output acceptance runs passed, and
``signoff/pending`` is empty (run 042, ``runs/042-release-3.1.rst``).

======================  ========================  ========================
Figure                  1.2 GHz grade             20-carrier derivative
======================  ========================  ========================
Setup at SS             +48.4 ps (was +28.3)      +51.3 ps (was +57.2)
Hold at FF              +5.7 ps (was +6.8)        +7.3 ps (was +9.2)
Static drop, VDD        1.74%                     1.72%
Power at TT             132.8 mW                  139.0 mW
Placed cells            52,152                    62,056
SLVT share              2.73%                     0.70%
Scan pin to chain end   at most 59.8 um           at most 118.4 um
Scan wire, placed       18,079 um (was 49,399)    21,710 um (was 53,328)
Context, worst group    1.26 ps                   2.97 ps
Mutants                 28 of 30, 20 of 20        27 of 30, 18 of 20
======================  ========================  ========================

Release 3.0
-----------

Release 3.0 adds the 20-carrier derivative, ``str_bank_n20``: release
1.2's function, threshold rule included, at 20 carriers and 1.056 GHz,
built from synthesis on the kit as updated under a top of its own, in a
die of 426.60 by 106.65 um with 24 macros (``doc/plan.rst``, 20-carrier
derivative; ``doc/integration.rst``). It also renews the 1.2 GHz grade,
whose spare groups are now laid at its own 35 um reach (60 groups) and
whose grid has VDD straps on M6 over the south band (drop 2.46% to 1.75%),
and it keeps one SDC a mode for every configuration, with the core period
from the configuration. The 1.056 GHz configurations' RTL, timing and
layout are release 1.2's. ``make signoff`` at commit ``f62b51f`` rebuilt all five configurations from
an empty build folder, and each gave SIGNOFF PASS under the release bars
with every recorded figure repeated (run 040, ``runs/040-release-3.0.rst``).
The own checks and the output acceptance runs passed for every
configuration but one check of the grade: its timing model in context
reads 5.8 ps less setup slack on ``scan_in`` than the flat block, against 5
ps allowed. That miss stands in ``signoff/pending`` with its cause, so the
renewed grade is not fully signed off by the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Target
     - Limit
     - 20-carrier derivative (runs 035 and 040)
     - Where measured
   * - Core clock, setup at SS with 5% OCV
     - 947 ps, 28 ps uncertainty
     - +57.2 ps
     - sign-off slack
   * - Decoder clock, setup at SS
     - 1,333 ps, 40 ps uncertainty
     - met
     - sign-off slack
   * - Hold at FF (and every corner)
     - 8 ps uncertainty
     - +9.2 ps
     - sign-off slack
   * - Input and output delays
     - 360 ps in, 600 ps out
     - met, and in context within 2.9 ps
     - sign-off slack, ``n20-check-context``
   * - SLVT share
     - at most 28% of cells
     - 0.58%
     - own check ``check-vt``
   * - Static IR drop, each rail
     - 3% (block's share 2.5%)
     - 1.69% VDD
     - sign-off ir and goals
   * - Latency, last window sample to first FIFO write
     - at most 32 core cycles
     - 25 (29 port to port)
     - own check ``check-latency``; bench
   * - Output rate, fully booked plan
     - at least 0.5 symbols a cycle
     - 0.500, and 0.500 at 70.4% decoder acceptance
     - bench ``workload``, sign-off goals; ``make acceptance``
   * - Die, pins and macros
     - 4:1, 53% at the first synthesis, release 1.0's pin sides and order
     - 45,496.9 um2 at 52.2%, order kept, 24 macros
     - sign-off goals, own checks ``check-floorplan`` and
       ``check-pin-order``
   * - Signal layers
     - M1 to M7
     - met
     - sign-off routing
   * - Banned instances
     - 0
     - 0, never used
     - own check ``check_banned.py``
   * - Spare cells, two groups within 40 um
     - release 1.1's rule
     - 55 groups, 990 cells, second group at most 38.83 um
     - own check ``check-spares``

Other figures of the derivative (run 035): 50,472 synthesized cells, 57,953
placed cells, 139.1 mW on its workload at TT (119.8 mW of it in the SRAMs
at their stated power), mutants 26 of 30 and 17 of 20 in control logic, and
the five release faults caught by its bench. The known weaknesses are in
the README's open points.

Release 2.0
-----------

Release 2.0 is the 1.2 GHz grade, ``str_bank_1200``: release 1.2's function,
threshold rule included, with ``core_clk`` at 833 ps, built anew from
synthesis on the kit as updated and placed in the slot that the chip keeps
for the bank (``doc/plan.rst``, 1.2 GHz grade; ``doc/integration.rst``). The
1.056 GHz configurations and their sources, constraints and settings are
release 1.2's. The grade is **signed off**: ``make signoff`` at commit
``2b2ffc0`` rebuilt all four configurations from an empty build folder, and
each gave SIGNOFF PASS under the release bars with every recorded figure
repeated, the grade's against run 033. The own checks passed for all four
(run 034, ``runs/034-release-2.0.rst``). ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Target
     - Limit
     - 1.2 GHz grade (run 034)
     - Where measured
   * - Core clock, setup at SS with 5% OCV
     - 833 ps, 28 ps uncertainty
     - +30.8 ps
     - sign-off slack
   * - Decoder clock, setup at SS
     - 1,333 ps, 40 ps uncertainty
     - met
     - sign-off slack
   * - Hold at FF (and every corner)
     - 8 ps uncertainty
     - +7.2 ps
     - sign-off slack
   * - Input and output delays
     - 360 ps in, 600 ps out
     - met, and in context within 1.5 ps
     - sign-off slack, ``grade-check-context``
   * - SLVT share
     - at most 28% of cells
     - 0.58% (287 of 49,764 cells)
     - own check ``check-vt``
   * - Static IR drop, each rail
     - 3% (block's share 2.5%)
     - 2.46% VDD, 1.19% VSS
     - sign-off ir and goals
   * - Latency, last window sample to first FIFO write
     - at most 32 core cycles
     - 25 (30 port to port)
     - own check ``check-latency``; bench
   * - Output rate, fully booked plan
     - at least 0.5 symbols a cycle
     - 0.500
     - bench ``workload``, sign-off goals
   * - Die, pins and macros
     - release 1.0's frame
     - 36,956 um2, 0 changes, 0 macros moved
     - sign-off goals, own check ``check-frame``
   * - Signal layers
     - M1 to M7
     - met
     - sign-off routing
   * - Banned instances
     - 0
     - 0, never used
     - own check ``check_banned.py``
   * - Spare cells, two groups within 40 um
     - as release 1.1
     - 48 groups, 864 cells, second group at most 39.8 um
     - own check ``check-spares``

Other figures of the grade (run 034): 43,394 synthesized cells, 49,764
placed cells with the spares, 132.4 mW on the workload at TT (112.8 mW of it
in the SRAMs at their stated power), coverage 100% of lines and branches,
mutants 28 of 30 and 20 of 20 in control logic, and the five release faults
caught by the bench at 833 ps. Timing through the SRAMs, their power and the
drop rest on typical-only macro views and the stated SRAM power, so they
are estimates. The grade's known weaknesses are in the README's open points.

Release 1.0
-----------

Release 1.0 handed the ECO'd block to chip integration. It has two
configurations:

- The frozen block is the RTL of commit ``f03d608`` taken through synthesis,
  layout and sign-off (``signoff/str_bank.toml``). It is the baseline.
- The ECO'd block is the frozen routed block after the late kit update
  (``signoff/str_bank_eco.toml``, ``eco/``). The chip takes its views
  (``make eco-views``, ``integration.rst``).

``make signoff`` at commit ``e56ce86`` gave SIGNOFF PASS for both, with 30
and 31 checks and every recorded figure repeated (run 023). Run 022 had done
the same at commit ``1e10058`` before it (``runs/022-release.rst``). The
project's own checks passed for both. Commits after ``e56ce86`` up to
``f5093d8`` changed only documents and run records.

.. list-table::
   :header-rows: 1
   :widths: 24 18 20 16 22

   * - Target
     - Limit
     - Frozen block
     - ECO'd block
     - Where measured
   * - Core clock, setup at SS with 5% OCV
     - 947 ps, 28 ps uncertainty
     - +75.2 ps
     - +62.9 ps
     - sign-off slack
   * - Decoder clock, setup at SS
     - 1,333 ps, 40 ps uncertainty
     - met
     - met
     - sign-off slack
   * - Hold at FF (and every corner)
     - 8 ps uncertainty
     - +5.1 ps
     - +8.6 ps
     - sign-off slack
   * - Input delay from the channelizer
     - 360 ps
     - met
     - met
     - sign-off sdc, slack, context check
   * - Output delay to the decoder array
     - 600 ps
     - met
     - met
     - sign-off sdc, slack, context check
   * - Scan ports and ``scan_en`` in shift mode
     - 4 ns tester budget
     - met (``scan_en`` +4.86 ns setup, +28 ps hold)
     - met
     - sign-off slack, shift mode
   * - SLVT share
     - at most 28% of cells
     - 0.62%
     - 0.61%
     - own check ``check-vt``
   * - Static IR drop, each rail
     - 3%
     - 2.26% VDD, 1.49% VSS
     - 2.26% VDD, 1.30% VSS
     - sign-off ir
   * - Latency, last window sample to first FIFO write
     - at most 32 core cycles
     - 25 (30 port to port)
     - unchanged logic
     - own check ``check-latency``, bench
   * - Output rate, fully booked plan
     - at least 0.5 symbols a cycle
     - 0.500
     - 0.500
     - bench ``workload``, sign-off goals
   * - Utilization at the outline
     - 53%
     - 52.7% at synthesis, 56.3% routed
     - 56.9% routed
     - own check ``check-floorplan``, sign-off placement
   * - Outline fixed at RTL freeze
     - die at most 36,957 um2
     - 36,956 um2
     - 36,956 um2
     - sign-off goals
   * - Signal layers
     - M1 to M7
     - met
     - met
     - sign-off routing
   * - Banned instances after the ECO
     - 0
     - 9,031
     - 0
     - own check ``check_banned.py``

The frozen block's figures come from run 021 and the ECO'd block's from run
eco-003. Both runs used the build of commit ``2eb54d1``, and runs 022 and 023
repeated them exactly from an empty build folder (``runs/runs.csv``,
``runs/signoff/``).

Other figures of the frozen block from the same runs:

- 52,043 placed cells and 0 router markers
- DRC with no marker beyond a stock block's, and LVS clean
- port skew 18.7 ps and clock slew 23.4 ps at TT
- 116.2 mW on the workload at TT, 99.9 mW of it in the SRAMs by sign-off's
  power check
- coverage of 100% of lines and branches, mutants 28 of 30 killed (20 of 20
  in control logic), and the four release faults caught by the bench

The clock tree is designed (``flow/clock_tree.tcl``, ``flow/sram_clock.tcl``,
``plan.rst``, Clock tree). A kept trunk runs from the west pin to the centre
with a balanced tree below it, and the SRAMs have a tree of their own that
clocks every SRAM 84 to 100 ps ahead of its registers at SS. ``make
check-clock-tree`` measures it, and the chip's figures are in
``integration.rst``.

Release 1.1
-----------

Release 1.1 adds spare cells to the base layers, so that a fault found late
can be fixed by a change of metal and vias alone. The function, the RTL
(commit ``f03d608``), the constraints, the macro and pin placement, the power
grid and the clock tree scripts are release 1.0's. The trunk buffers now take
the site width and row height from the rows, which places them as before
(``design_review.rst``, L8).

- 48 spare groups of 18 cells, 864 spare cells in all, stand along both logic
  bands from end to end, more densely over control logic. Every register has
  two complete groups within 40 um (``plan.rst``, Spare cells).
- The 864 spares are 1.62% of the 53,252 placed standard cells of the ECO'd
  block with the spares, without macros, fill, taps and decaps, by the ECO'd
  block's spare check in run 030.
- Spares are no part of the function and are counted apart. The placed cell
  counts of this section leave them out.
- The views carry the spares and list them (``str_bank_spares.csv``), with
  each group's nearest clock and reset nets (``str_bank_spare_groups.csv``).
  ``integration.rst`` describes how a metal-only fix uses them.
- The outline, the pins and all 20 macros are as in release 1.0 (``make
  check-frame``), and the kit update ECO leaves every spare as it was
  (``make eco-check-spares``).

``make signoff`` at commit ``5229dd1`` gave SIGNOFF PASS for both
configurations, with every figure that run 025 had recorded repeated and the
project's own checks passing for both (run 026,
``runs/026-release-run.rst``).

.. list-table::
   :header-rows: 1
   :widths: 24 18 20 16 22

   * - Target
     - Limit
     - Frozen block
     - ECO'd block
     - Where measured
   * - Core clock, setup at SS with 5% OCV
     - 947 ps, 28 ps uncertainty
     - +98.6 ps
     - +58.4 ps
     - sign-off slack
   * - Decoder clock, setup at SS
     - 1,333 ps, 40 ps uncertainty
     - met
     - met
     - sign-off slack
   * - Hold at FF (and every corner)
     - 8 ps uncertainty
     - +6.4 ps
     - +9.8 ps
     - sign-off slack
   * - Input delay from the channelizer
     - 360 ps
     - met
     - met
     - sign-off sdc, slack, context check
   * - Output delay to the decoder array
     - 600 ps
     - met
     - met
     - sign-off sdc, slack, context check
   * - Scan ports and ``scan_en`` in shift mode
     - 4 ns tester budget
     - met
     - met
     - sign-off slack, shift mode
   * - SLVT share
     - at most 28% of cells
     - 0.92%
     - 0.91%
     - own check ``check-vt``
   * - Static IR drop, each rail
     - 3%
     - 2.26% VDD, 1.19% VSS
     - 2.26% VDD, 1.20% VSS
     - sign-off ir
   * - Latency, last window sample to first FIFO write
     - at most 32 core cycles
     - 25 (30 port to port)
     - unchanged logic
     - own check ``check-latency``, bench
   * - Output rate, fully booked plan
     - at least 0.5 symbols a cycle
     - 0.500
     - 0.500
     - bench ``workload``, sign-off goals
   * - Utilization at the outline
     - 53%
     - 52.7% at synthesis, 56.6% routed
     - 57.1% routed
     - own check ``check-floorplan``, sign-off placement
   * - Outline fixed at RTL freeze
     - die at most 36,957 um2
     - 36,956 um2
     - 36,956 um2
     - sign-off goals, own check ``check-frame``
   * - Signal layers
     - M1 to M7
     - met
     - met
     - sign-off routing
   * - Banned instances after the ECO
     - 0
     - 8,892
     - 0
     - own check ``check_banned.py``
   * - Spare cells, two groups within 40 um of every register
     - 1% to 2% of placed cells
     - 864 (1.62% of the ECO'd block's cells, run 030), second group at
       most 38.0 um
     - unchanged by the ECO
     - own check ``check-spares``

The figures come from run 025, which run 026 repeated, except where another
run is named. ``runs/025-release-1.1.rst`` gives which of them moved from
release 1.0 and why.

Other figures of the frozen block from run 025:

- 51,750 placed cells and 864 spare cells, 0 router markers
- DRC with no marker beyond a stock block's, and LVS clean
- port skew 13.8 ps and clock slew 27.8 ps at TT
- 116.4 mW on the workload at TT, 99.9 mW of it in the SRAMs by sign-off's
  power check
- coverage of 100% of lines and branches, mutants 28 of 30 killed (20 of 20
  in control logic), and the four release faults caught by the bench

Release 1.2
-----------

Release 1.2 changes one rule of the unique-word search. A threshold of 0 now
turns the search off, so a bank marks no hit after a core reset until a
``PARAMS`` word sets a threshold (``interface.rst``, Unique-word
correlator). Releases 1.0 and 1.1 marked every symbol from k = 16 as a hit
at a threshold of 0.

Release 1.1's base layers were already released, so the change reaches the
ECO'd block as a metal-only fix. Five spare gates of group ``spare_n14`` are
rewired in front of the hit register and 12 nets are routed again. No cell is
added, removed, moved or resized (``plan.rst``, Threshold fix, and
``eco/README.rst``). The frozen RTL and scripts stay release 1.1's.
``eco/fix1.patch`` changes a copy of the RTL, model and bench, and that copy
is the design of the fix's sign-off (``signoff/str_bank_fix1.toml``).

``make signoff`` at commit ``2c45af8`` rebuilt the frozen block, the ECO and
the threshold fix from an empty build folder and ran the whole sign-off of
``str_bank``, ``str_bank_eco`` and ``str_bank_fix1``. Each gave SIGNOFF PASS
(30, 31 and 31 checks) with every recorded figure repeated. The fix's figures
were compared with run 029, which recorded them with ``--record`` in a run of
its own. The project's own checks passed for all three, the fix's 11 among
them (run 030, ``runs/030-release-1.2.rst``). Figures in this section are
from run 030 unless another run is named.

.. figure:: fix1_detail.png
   :width: 60%

   The threshold fix (run 028). The five used spares of group
   ``spare_n14`` (top, highlighted) and the 12 nets whose pins changed
   (green) are drawn over the routed block in a window of 13.6 by 11.7 um.

- Six masks are made again: M2, M3, M4, V1, V2 and V3. No layer below the
  first metal changed (``make fix1-check-masks``, which compares the mask
  lists of the two GDS files).
- The fixed block's abstract, timing models and mode SDCs are byte for byte
  release 1.1's (compared by hand on run 030's build), and its ports time as
  release 1.1's in context.
- The spare list marks the five used spares. 47 of the 48 groups stay
  complete, and every register still has two of them within 40 um.
- The directed run ``uw_threshold`` fails on release 1.1's RTL and ECO'd
  netlist, with 872 hits at a threshold of 0 and no other difference. It
  passes on the changed copy and on the fixed netlist
  (``runs/027-threshold-case.rst``).

.. list-table::
   :header-rows: 1
   :widths: 26 22 26 26

   * - Target
     - Limit
     - Fixed block
     - Where measured
   * - Core clock, setup at SS with 5% OCV
     - 947 ps, 28 ps uncertainty
     - +58.4 ps (hit register +78.9 ps, run 028)
     - sign-off slack
   * - Decoder clock, setup at SS
     - 1,333 ps, 40 ps uncertainty
     - met
     - sign-off slack
   * - Hold at FF (and every corner)
     - 8 ps uncertainty
     - +9.8 ps
     - sign-off slack
   * - Input and output delays, scan ports
     - as release 1.1
     - met, as release 1.1 in context
     - sign-off sdc, slack, own check ``fix1-check-context``
   * - Base layers, outline, pins, pin order, ports, clock tree
     - unchanged from release 1.1
     - unchanged
     - sign-off frozen
   * - Cells added, removed, resized, moved
     - 0
     - 0
     - sign-off goals
   * - Nets rerouted
     - at most the 12 whose pins changed
     - 12
     - sign-off goals
   * - Layers below the first metal
     - unchanged
     - unchanged, 6 masks changed
     - own check ``fix1-check-masks``
   * - SLVT share
     - at most 28% of cells
     - 0.91%
     - own check ``fix1-check-vt``
   * - Static IR drop, each rail
     - 3%
     - 2.26%
     - sign-off ir
   * - Latency, last window sample to first FIFO write
     - at most 32 core cycles
     - 25
     - own check ``fix1-check-latency``
   * - Output rate, fully booked plan
     - at least 0.5 symbols a cycle
     - 0.500
     - bench ``workload``, sign-off goals
   * - Signal layers
     - M1 to M7
     - met
     - sign-off routing
   * - Banned instances
     - 0
     - 0
     - own check ``fix1-check-banned``
   * - Threshold 0 turns the search off
     - no hit at threshold 0
     - met
     - bench, gate-level simulation, ``fix1-check-case``

Known weaknesses
----------------

These weaknesses of the released blocks are known. None of them stands in
``signoff/pending``.

Threshold fix
~~~~~~~~~~~~~

- The fix's goal on rerouted nets has no margin. The router rewired exactly
  the 12 nets whose pins changed, so a rerun that also moved a neighbour
  would fail the goal, and the fix stage itself only prints such nets.
- The hit register has no reset, so the fix stage cannot read its polarity
  from the netlist as it does for the threshold registers. Equivalence with
  the changed copy proves it.
- Where a ``PARAMS`` or unique-word change meets a burst, the copy's bench
  accepts either setting's hit, switching once in k order. The window of
  settings that a record may use rests on the case's own lag (12 rounds, or
  60 for bursts held by the output), and bursts are checked each on its own,
  not against each other.
- The copy's model still takes a configuration word in a dropped third beat,
  which the RTL drops. The model warns, so no case holds one.
- The block ships no scan test patterns. The chip makes them, and must make
  them again on the fixed netlist, because its five used spares add faults
  that release 1.1's patterns do not test.

Verification
~~~~~~~~~~~~

- Two mutants survive within the bars. A bit of the CORDIC's last x update is
  read by no output. The scheduler's ``push_slot == 2`` term on carrier 0
  needs a head context 128 rounds behind, which the overrun rule has already
  abandoned, so no run reaches it. A third mutant, a ``count != 0`` term of
  the scheduler's free flag, was proved equivalent in run 021 but left
  undecided in a shorter run.
- The directed run ``estimate_queue`` makes two estimates of one carrier meet
  by an ``out_ready`` release chosen in simulation. A later timing change in
  the RTL could lose that meeting without failing the run.
- Timing-dependent outcomes (records lost at a reset, the cut of an abandoned
  burst) are checked by rule, not bit for bit. The skew between two
  synchronizers at a core reset is covered only by the structure of the FIFO
  handshake.
- The RTL changed after the freeze (commit ``f03d608``), because the new
  directed run ``dense_walk`` failed on it (``plan.rst``, RTL freeze).

Layout
~~~~~~

- Hold at FF is +6.4 ps on the frozen block, on a scan hop repaired with a
  5 ps margin. A chip that times the block flat may see a few ps less.
- In release 1.0's build, hold repair put delay cells before 48 SRAM input
  pins (112 on the stock tree). The early SRAM clock does not remove them all.
- The bump array over the block is our assumption, written in
  ``integration.rst``. The block's share of the drop is 2.5%.

Spare cells
~~~~~~~~~~~

- The spares' 40 um reach holds for a fix that taps a register or a gate no
  weaker than the spares. A fix that must drive from a weak gate (an
  ``xp33`` cell) reaches 16 um for the same delay, or needs the slack.
- Only four groups, at the west end, have a ``dec_clk`` leaf within the
  reach, and the reset tree lies up to 65 um from the east-end groups. A fix
  there must time its reset leg on its own (``plan.rst``, Flops in use).
- The reach is held on registers. The south-east corner of the core, where
  no register stands, has its second group 40.6 um away.

1.2 GHz grade
~~~~~~~~~~~~~

- At 833 ps a spare fix at the grade's 35 um reach (up to 83 ps) does not
  fit every control register. In release 3.0's build 212 registers lacked
  it, 211 of them in the scheduler, and such a fix must take a nearer group.
- The grade's spare groups follow its placed control logic, so a new
  placement may lay another count. The spare check then fails and names it
  (60 groups in release 3.0, 61 in release 3.1).
- The 80% acceptance run is 0.01% short of 80% at the bench's clock
  resolution.

20-carrier derivative
~~~~~~~~~~~~~~~~~~~~~

- Its drop and power rest on the stated SRAM power and one workload, and
  the chip must hold its 0.5% share at about 198 mA a rail.
- The spare check holds 55 groups at the 40 um reach with no margin, as
  release 1.1's rule has none. A new placement may lay another count.
- The die is 4:1 around the macro row, so the derivative needs a slot of
  its own, 42 um wider and 10.5 um taller than the 16-carrier bank's.
- Three mutants survive, each argued unreachable by legal input in
  ``tests/README.rst``, but not shown so by an assertion.

Sign-off
~~~~~~~~

- The sign-off command refuses ``--record`` in a release run. The figures
  that a release run compares are therefore recorded by whole runs of their
  own, on run 025's build for release 1.1 (repeated by run 026) and in run
  029 for the fix.
