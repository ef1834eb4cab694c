Implementation plan
===================

``str_bank`` recovers symbol timing for the bursts of ``NUM_CARRIERS`` return
carriers and hands each burst's symbols, interpolated at the estimated symbol
instants, to the burst decoder array. The hub chip places four copies, one per
channelizer group. The block is flat, on ASAP7, with 20 SRAM macros at 16
carriers. What is visible at the ports is specified in ``interface.rst``.

Data path
---------

Samples flow north to south. The channelizer's stream enters on the north edge,
each carrier's samples are written into its window buffer in the macro row, and
the interpolator below the row reads them back and sends symbols out on the
south edge.

======================  ======================  ==================================================
Unit                    Module                  Job
======================  ======================  ==================================================
Ingress                 ``str_ingress``         input register, rounds and pairing, window write
Configuration           ``str_config``          x, threshold, unique word, L, plan writes
Estimator               ``str_estimator``       squared magnitudes, quarter-symbol rotation,
                                                per-carrier accumulate with leak
CORDIC                  ``str_cordic``          vectoring, timing offset of the sum
Scheduler               ``str_scheduler``       frame plan, contexts, symbol issue, output credit
Window buffer           ``str_window``          buffer wrappers, arbitration, pipelined read
Interpolator            ``str_farrow``          cubic Farrow on I and Q
Unique-word correlator  ``str_uw_correlator``   hard decisions, differential correlation
Egress                  ``str_egress``          two-clock FIFO, valid/ready port
======================  ======================  ==================================================

Wrappers keep kit cells and macros out of the units: ``str_sram_256x64``,
``str_sram_256x34``, ``str_regfile_64x64``, ``str_clock_gate``, ``str_sync`` and
``str_reset_sync``.

The main decisions:

- Every burst symbol, preamble included, is interpolated and sent. With a fully
  booked plan the output rate equals the input symbol rate, 0.5 symbols a cycle.
- Time is counted in rounds of 2N beats, one a symbol period, so that a
  carrier's pairing of beats into symbols follows from the stream alone. A
  configuration beat takes a carrier's slot and carries zero samples, so it
  moves no carrier's pairing.
- The accumulator loop is one cycle. The carrier's accumulator is read one stage
  ahead from the registered tag, with a one-entry bypass for the same carrier on
  consecutive beats. The loop is the bypass mux, the leak shift (x one-hot, one
  AND-OR level), a 4:2 compression of (acc, -(acc >>> x), +-I^2, +-Q^2) and a
  24-bit add.
- The CORDIC runs two vectoring iterations a stage, because each iteration is a
  full 26-bit carry-propagate add. Twelve iterations give the 12-bit offset that
  the interpolator's 10-bit fraction needs.
- Long bursts are tracked by a new estimate every 128 rounds. A symbol steps
  four samples plus the change of estimate, so the base pointer never skips or
  repeats a symbol across the wrap of the offset.
- The interpolator keeps each carrier's previous word, so a symbol usually needs
  one new word. A symbol that needs two new words gets a read-only slot ahead of
  it. Issue capacity is one read a cycle against 0.5 needed.
- The window read is pipelined over three cycles: address register at the
  macro; access and a 4:1 AND-OR within a group of four macros into a group
  register under the group; 4:1 select of the group registers at the
  interpolator.
- Ingress never stalls and its write is known a cycle ahead, so the scheduler
  never issues a read to a buffer in the cycle that ingress writes it.
- The scheduler issues one symbol a cycle at most, round robin, and only against
  output credit: 128 FIFO entries, less those held, less the records between
  issue and FIFO write.
- Each carrier has three burst contexts, so a short burst that follows one with
  a long preamble still finds a context while the first is caught up.

Latency
-------

The bound counts from the last beat of the burst's preamble at the input port
to the burst's first record written into the output FIFO, with no other burst
waiting.

===========================================  ============
Step                                         Core cycles
===========================================  ============
Input register                               1
Squares, rotation, accumulator read          1
Last accumulate                              1
Estimate hand-off to the CORDIC              1
CORDIC, quadrant step and six stages         7
Offset to base pointer and fraction, issue   2
Second word of the first symbol              1
Window read                                  3
Farrow, selection and Horner steps           6
Hard decision and record                     1
FIFO write                                   1
Total                                        25 of 32
===========================================  ============

Memories
--------

================  =====================  =====  ======================================  ========================
Memory            Macro                  Count  Contents                                Ports
================  =====================  =====  ======================================  ========================
Window buffer     ``fakeram_256x64``     N      256 symbols of one carrier              single port
Frame plan        ``fakeram7_256x34``    2      plan in force and next plan             single port each
Output FIFO       ``fakeregfile_64x64``  2      even and odd entries of one 128-entry   write on ``core_clk``,
                                                FIFO                                    read on ``dec_clk``
================  =====================  =====  ======================================  ========================

The kit ships only a typical timing view of each macro, so timing on them is an
estimate and carries a 10% derate. The kit's simulation model of the register
file has the wrong ports and its RAM models OR new data into the array, so the
project keeps its own models in ``tb/macros``. Every macro pin is on M4 on the
macro's west edge, and inputs need 50 ps of hold at every corner.

Clocks, resets and modes
------------------------

=============  ==========  ============================  ======  ============================
Clock          Port        func                          shift   Registers
=============  ==========  ============================  ======  ============================
``core_clk``   west edge   947 ps                        10 ns   all but the FIFO read side
``dec_clk``    west edge   1,333 ps, asynchronous        10 ns   FIFO read side, output port
=============  ==========  ============================  ======  ============================

Setup uncertainty is 28 ps on ``core_clk`` and 40 ps on ``dec_clk``, and hold
uncertainty 8 ps, in both modes. OCV is 5% early and late on cells and nets.

- ``core_rst_n`` and ``dec_rst_n`` are synchronized into their own domain and
  applied synchronously, because ASAP7's scan flops have no asynchronous reset.
- The synchronized reset is ORed into every clock-gate enable, so a gated bank
  that sees no traffic during the reset is still cleared.
- The two sides of the output FIFO reset by handshake. The side in reset sends a
  request first and clears its pointers only after the other side has stopped
  and acknowledged, so no pointer change is seen before the request.
- Gray pointers, the handshake and the reset inputs cross with
  ``set_max_delay`` of one core period.
- In ``shift`` both clocks run at 10 ns, and ``scan_en`` has the tester's 4 ns
  against ``core_clk``, so its change before and after capture is timed. Scan is full, with
  16 chains: 15 on ``core_clk`` and one on ``dec_clk``. Clock gates are ICG cells
  with the test enable on ``scan_en``.

Floorplan
---------

The outline is a 4:1 rectangle, long axis east-west, at 53% utilization of the
core (cells, taps and macros).

- Macros take 16 x 16.72 x 42 + 2 x 8.93 x 42 + 2 x 8.36 x 28 = 12,454 um2.
- With A um2 of standard cells the core is (A + 12,454) / 0.53 um2, and its
  width is twice the square root of that. At the plan's estimate of 7,000 um2 of
  cells the core is 36,700 um2, 383 by 96 um. The first synthesis gives the real
  cell area, and the outline is fixed from it at RTL freeze.
- From south to north: a logic band of about 32 um, the macro row (42 um and its
  halos) and a logic band of about 20 um. Ingress, configuration and estimator
  sit in the north band under the input pins. Scheduler, interpolator,
  correlator and egress sit in the south band.
- The window buffers form eight mirrored pairs in one row, carriers 0 to 7 west
  of the centre and 8 to 15 east of it. The west macro of each pair is flipped
  (MY), so both pin edges face a 6 um channel. Channels are routing only, under
  a hard placement blockage, because rows that short get no taps.
- The two plan macros form a pair of their own in the centre of the row, above
  the scheduler.
- The two FIFO macros sit flush with the south edge at the west end, pins facing
  east, next to the decoder-side logic and the ``out_`` pins.
- Row width at N = 16: eight pairs of 39.44 um and the plan pair of 23.86 um make
  339.4 um, which leaves about 40 um of a 383 um core for the row's ends. At 19
  carriers the row leaves under 2 um and at 20 it does not fit, so the sizing
  study stops at 18.
- Write data come down the channels from the north band, and read data leave
  them southwards into group registers under each group of two pairs. North-south
  wires cross the row on M5 and M7.

Clock tree
----------

The tree is built by ``flow/clock_tree.tcl`` before the tree builder runs and
by ``flow/sram_clock.tcl`` after it. Both find their objects by query (the
clock ports, the macro row's edges, the SRAM clock pins) and derive their
sizes from the floorplan.

- ``core_clk`` has a BUFx16f root at its west-edge pin and a trunk of BUFx16f
  every 64 um along the long axis, 2 um under the macro row, to the centre of
  the core. The trunk is kept from the tree builder, which builds a balanced
  tree from its end over both bands, behind the clock gates too. Every
  register then sees the same trunk, however near the pin it sits.
- Leaf clusters are at most 20 um across, the height of the north band, so no
  leaf net spans the 42 um macro row, and hold at most 24 flops, so that one
  leaf buffer drives them within the slew bound.
- Clock cells are base-Vt buffers of x2 drive and up, which the kit update
  allows. The script checks them against the kit update's banned list at
  build time, so the ECO never has to touch the tree.
- Every tree net that drives only buffers has double spacing
  (``clock_double_space``): the trunk and the levels above the leaves, in
  both trees. Nets into registers, clock gates and SRAMs keep the default
  rule, because their pins crowd M1 and M2.
- ``dec_clk`` has a local tree at the west end, where all its 170 registers
  sit next to the FIFO macros and the ``out_*`` pins.

SRAM clocks
~~~~~~~~~~~

Each SRAM clock pin loads 25 fF, and the macros' inputs need 50 ps of hold.
In run 015's routed block, whose stock tree balanced the macros against
their registers, the window buffers' address pins held only with delay cells
(our own extraction read their hold at FF as 17 ps short), while the read
paths out of the macros had 212 ps of setup slack at SS and the write paths
into them 368 ps. Clocking the SRAMs
early by L costs the write paths L and gives the read paths and the inputs'
hold L, so any lead from about 20 ps at FF to 200 ps at SS serves, and we
build the SRAMs early, as the plan intended:

- The 20 core-side pins hang on a tree of their own: a BUFx24 at the clock
  pin, a BUFx16f root at the centre, a BUFx16f branch at the middle of each
  half and one BUFx12f for each pair of pins that face one channel. Four
  levels against the register tree's eleven to thirteen give the lead.
  Hold repair then put delay cells before 48 SRAM input pins, against 112
  on the stock tree (runs 020 and 017).
- The two FIFO read clocks hang on one BUFx12f between the FIFO macros, on
  the ``dec_clk`` port net, ahead of its local tree.
- ``make check-clock-tree`` holds the result to the tree's bounds: port
  registers within 30 ps, clock slew at most 90 ps at SS, and every SRAM 20
  to 150 ps ahead of the registers that launch into it and capture from it.

Figures of the designed tree, from ``make check-clock-tree`` on the routed
block of run 020 (arrivals from the clock port, midway between early and
late):

=====================================  ===========  ===========  ===========  ===========
Figure (ps)                            core SS      core FF      dec SS       dec FF
=====================================  ===========  ===========  ===========  ===========
Insertion delay, min to max            319 to 353   197 to 224   148 to 151   84 to 88
Port registers, spread                 21.0         10.9         1.5          3.9
SRAM clock pins, spread                17.5         19.2         0.2          0.2
SRAM lead on their registers           84 to 100    32 to 53     61           38
Worst clock slew                       54.9         34.9         55.7         34.4
=====================================  ===========  ===========  ===========  ===========

Power grid
----------

Supplies are VDD and VSS. Rails are on M1 and M2, straps on M5 (vertical) and M6
(horizontal), also over the macros to reach their M4 pins, sparse vertical straps
on M7, and a mesh on M8 and M9, with no signal above M7. M6 and M8 are both
horizontal, so the M7 straps carry the current between them, and the vias
between M6 and M7 get a cut pitch that keeps the V6 spacing rule. The drop is
computed with feed points where the hub chip's bumps land on the M9 straps, and
each SRAM draws its stated power: 2.0 mW a window buffer, 1.0 mW a plan macro and
1.2 mW a FIFO macro, 36.4 mW in all. The limit is 3% a rail for the block and
the chip together; the block's share is set in the integration notes.

Spare cells
-----------

The base layers carry groups of spare cells, so that a fault found after the
base masks are released can be fixed by changing metal and vias only. A spare
is no part of the function, the one exception to the rule that every cell
serves it. Its inputs are tied low until a fix uses it, and its output drives
nothing.

Mix
~~~

We size a group for one fix in control logic: a few gates and one or two
flops. Every spare is a base-Vt (LVT) cell that the kit update allows and that
the flow's own cell bar allows, so the kit-update ECO never swaps one.

=================  =====  ================================================
Cell               Count  Use in a fix
=================  =====  ================================================
``INVx2``          2      inverter, select of a mux (``INVx1`` is banned)
``BUFx2``          1      buffer, hold delay
``NAND2x1``        2      inverting AND
``NOR2x1``         2      inverting OR, synchronous reset into a D input
``AND2x2``         1      AND, gating an enable
``OR2x2``          1      OR, adding a term to an enable
``AOI21x1``        1      AND-OR-invert
``OAI21x1``        1      OR-AND-invert
``AO22x1``         1      2:1 mux with one ``INVx2`` on the select
``XOR2x1``         1      parity, compare, toggle (with an inverter, XNOR)
``SDFHx1``         2      flop of either clock, scan flop as in the design
``TIEHIx1``        1      constant 1 for a fix
``TIELOx1``        2      hold the group's inputs low; constant 0 for a fix
=================  =====  ================================================

A group holds 18 cells (13 logic cells, two flops, three tie cells) in three
abutting rows, 3.1 by 0.8 um. One ``TIELOx1`` holds the 27 gate inputs
(23.3 fF) and the other the four inputs of each flop (5.2 fF); the tie cell's
Liberty sets no load limit. ``FAx1``, ``HAxp5``, ``INVx1`` and the buffers
below ``x2`` are banned by the kit update, and the flow bars ``xp`` and
``x1p`` sizes, so each function takes its smallest cell left.

Reach
~~~~~

A fix joins a group to the logic it mends with a new net out to the group and
one back. We let the fix add at most 10% of the core period as wire delay at
SS, 47 ps for each net. ``scripts/spare_reach.py`` takes the weakest spare
output from the SS Liberty (the ``SDFHx1`` output, 5.25 ps/fF), the largest
spare input pin (1.47 fF) and the kit update's signal wire (0.0323 kohm/um,
0.191 fF/um, so the bound holds after the capacitance rise), and solves the
net's added delay R c L + r L (c L / 2 + Cpin) for 47 ps: the reach is 40 um
of Manhattan distance. Every register must have its nearest complete group
within that reach, and in fact two, so that one fix does not use up the only
group near a register.

The reach holds for nets driven by a register or a spare. The design also
holds weaker gates (``NAND2xp33`` at 15.2 ps/fF, ``XOR2xp5`` at 9.7 ps/fF),
which a metal-only fix can neither resize nor buffer where they stand: driving
40 um, a ``NAND2xp33`` adds 124 ps. A fix therefore taps the logic at a
register output, or at a gate no weaker than the spares, and rebuilds the few
weak gates in between from spares. Where it must tap a weak gate, it uses a
group within 16 um (the reach of ``NAND2xp33``) or only a path with that much
setup slack. At SS after the ECO, 441 of 12,663 control endpoints have less
than 170 ps.

Distribution
~~~~~~~~~~~~

The groups stand on the centre line of each logic band, from one end of the
core to the other, at most p apart, where p = r - h / 2 for a band h high.
A register at the band's far edge then still has two groups within the
reach r, and so does a register in a corner, because the first and last
groups stand at the core's ends. The bands come from the macro row's edges
and halos.

============================  ============  ========  ======  ========
Band                          Height        Spacing   Groups  Control
============================  ============  ========  ======  ========
North (row top to core top)   18.1 um       29.2 um   14      5
South (core bottom to row)    29.9 um       23.7 um   17      8
Row-end columns                46 um high              4
============================  ============  ========  ======  ========

- The macro row leaves two columns at its ends, 18.5 um wide, that neither
  band's centre line reaches. Each gets two groups, one in each band's half
  of the column, at a quarter of the column's height from its ends.
- Control logic gets more groups. An interval between two groups whose
  configuration, ingress, scheduler, correlator and egress registers
  outnumber its band's mean per interval gets a third group in its middle.
  The placed design decides the intervals. In the trial placement (run 024)
  the scheduler fills the south band's west half and the estimator its east
  end, and the correlator and configuration sit in the north band's middle,
  not quite where the floorplan first put them. An interval near the mean can
  change with the placement.
- No group stands in a channel between macros, in a macro's halo, over the
  FIFO macros or on a tap or end cap. A group that would fall there moves
  along its line to the nearest place that holds it whole, and if there is
  none, a row at a time away from the line, within its band and interval.
  At the south-west corner the first two groups both move into the gap
  between the FIFO macros.

In the trial placement (run 024) that gives 48 groups and 864 spare cells,
about 1.6% of the placed cells. The script places them after the first global
placement, from the macros and the placed registers, and reports the reach as
globally placed; the spare check judges it on the placed and the routed
design. Spares are counted apart from the design's cells.

Flops in use
~~~~~~~~~~~~

Until a fix uses it, a spare flop has ``D``, ``SI``, ``SE`` and ``CLK`` on the
group's second ``TIELOx1``, and ``QN`` open. ``CLK`` tied low keeps it out of
the clock tree, and so out of its balancing. Gates and tie cells are kept from
timing repair by ``dont_touch``. The flops are not, because the tree builder
stops on a ``dont_touch`` flop, and nothing times them while their clock is
tied. The own checks of scan, clocks and constraints leave out a flop only
while it is unused in this sense: named as a spare, with its clock on its
group's tie cell. In a fix:

- ``CLK`` moves to the nearest leaf of the flop's clock with no clock gate
  above it, or to the gated leaf whose enable governs the mended logic. About
  two thirds of the ``core_clk`` registers sit behind clock gates, so the
  nearest leaf is often a gated one. The views' spare group table gives each
  group's nearest leaf of each kind.
- ``dec_clk`` registers sit only at the west end, so a ``dec_clk`` spare
  flop must come from a group whose ``dec_clk`` leaf is within the reach; the
  group table names them.
- Resets are synchronous, as in the design. The fix puts a spare ``NOR2x1``
  or ``AND2x2`` before ``D`` with the domain's synchronized reset, from the
  nearest net of that reset's buffer tree. That net can be farther than the
  reach from the east-end groups (up to 65 um in the trial build, run 024).
  The paths from the last reset stage had at least 134.6 ps of setup slack at
  SS there, about three times a net's 47 ps, so the reset leg is timed on its
  own and not held to the reach.
- The flop joins a scan chain in the same fix: ``SI`` from the previous flop
  of a nearby chain hop, ``QN`` to the next ``SI`` and ``SE`` to ``scan_en``,
  which adds one inversion to that chain. Both new hops are timed in shift
  mode at FF, with the group's ``BUFx2`` as hold delay where needed, and the
  chip's test patterns are made again. A used spare flop off the chains fails the
  project's scan checks.

Timing budget
-------------

Period 947 ps. After 28 ps of uncertainty, about 60 ps of scan-flop
clock-to-output, 40 ps of setup and the 5% derate, about 760 ps are left for
logic and wire at SS.

=====================================  ====================================================
Path                                   Plan
=====================================  ====================================================
Input port to input register           360 ps outside, register next to the pins
Accumulator loop                       665 ps (SLVT) to 790 ps (LVT) in early syntheses
Macro to group register                240 ps access with derate, 60 um of wire, one AND-OR
Group register to interpolator         up to 190 um of buffered wire, one 4:1
CORDIC stage                           two 26-bit add/subtract steps, about 700 ps
Farrow stage                           one 13 by 10 multiply and an add
FIFO read to ``out_data``              register at the pins, 600 ps outside of 1,333
=====================================  ====================================================

We synthesize with LVT as the base Vt and let repair use SLVT where a path needs
it, within 28% of cells. The adder cells stay unmapped, because ASAP7's full
adder is slow at this period.

Size
----

Each carrier brings a window buffer, its contexts, accumulators, pairing and
previous-word registers and its share of the selects. Synthesis of the RTL
at freeze, at SS (LVT, adder cells unmapped), gave these counts (runs 010 and
016), with the placed count measured at 16 carriers and scaled by the same 7%
of repair and scan buffers at the others:

===========  ===============  ===============  =======
Carriers     Synthesized      Placed           Macros
===========  ===============  ===============  =======
15           41,715           about 44,600     19
16           44,048           47,090           20
17           45,856           about 49,000     21
===========  ===============  ===============  =======

About 2,000 cells a carrier. Sixteen carriers come nearest the planned 48,000
placed cells, so ``NUM_CARRIERS`` stays at 16, at 33 Msym/s a carrier. The locked
cell ceiling (96,000) is twice the planned size and is not a target. On the RTL
of commit ``f03d608`` synthesis gives 43,836 cells, and clock-tree and hold
buffers bring the routed block to 52,043 (run 021), most of the growth being
hold buffers on scan hops. The spare cells (Spare cells above) come on top and
are counted apart.

RTL freeze
----------

The RTL was frozen at commit ``52a2575``, after the last change that a failing
test called for (the output port's valid masked by the decoder side's reset).
The outline joins the limits from there: a die of 384.48 by 96.12 um
(36,956 um2), a core of 382.32 by 93.96 um, 53% utilization at the first
synthesis's cell area. Later RTL changes need a reason from a report, a review
or a failing test.

One such change followed. The directed run ``dense_walk``, written for the
layout review's finding L5, failed on the frozen RTL: a plan walk of 32 entries
after ``ALIGN`` could not finish within round 0, and two ``ALIGN`` beats in a
row let an estimate of the old timeline take a new context. Commit
``f03d608`` starts the walk in the ``ALIGN``'s own cycle, writes plan entries
in their word's cycle, and ignores estimates for 15 cycles after every
``ALIGN``. The outline and the limits did not change, and every level was
built and signed off again on that RTL.

Late kit update
---------------

After frozen sign-off the kit bans inverters and buffers below x2 in all three
Vts and the half and full adders, and wire capacitance rises 10% on M1 to M3 and
6% on M4 to M7. We design for it now: placement density stays low enough for the
upsizes, the adders are never mapped, and the build derives the banned list and
the scaled extraction from the installed kit.

Threshold fix (release 1.2)
---------------------------

Release 1.1 marks every symbol from k = 16 as a unique-word hit when the
threshold is 0, which it is after every core reset until a ``PARAMS`` word
arrives. From release 1.2 a threshold of 0 turns the search off
(``interface.rst``, Unique-word correlator). The change to the RTL is one term
in ``str_uw_correlator``:

.. code-block:: systemverilog

   assign hit = !in_first && (count_read == 4'd15) && (agreement >= threshold)
                && (threshold != 5'd0);

Release 1.1's base layers are released, so the chip takes the change as a
metal-only fix of the ECO'd block. The frozen RTL and scripts stay as they
are. ``eco/fix1.patch`` carries the change to RTL, model, bench and cases, and
the build applies it to a copy, which is the design that the fix is signed
off against and whose synthesized netlist is the reference for equivalence.

Logic
~~~~~

The term goes in front of the register that takes ``hit``
(``u_correlator.out_hit``), so that the fixed netlist matches the changed RTL
register for register. No other register carries the bit on the core clock:
from this register it goes through an inverter straight into both FIFO
macros, and the next registers are on ``dec_clk``, where the threshold would
need a synchronizer. If the hit path lacks the slack for the group's wire,
no metal-only variant of the fix exists.

The threshold's five register outputs are ORed and the result is ANDed with
the old ``hit`` before the register's ``D``. Synthesis keeps every register's
polarity, and the scan flops have only ``QN``, so each threshold net carries
the complement of its bit. The script still reads this from the netlist: with
the core reset asserted, every threshold ``D`` input is at the reset value 0.
It picks the gates for what it finds:

=======================  ==============================================  ==============================
Threshold nets carry     Gates                                           Cells of one group
=======================  ==============================================  ==============================
``threshold``            ``c = NAND2(NOR2(t0, t1), NOR2(t2, t3))``,       ``NOR2x1`` x2, ``NAND2x1``,
                         ``D = AND2(hit, OR2(c, t4))``                    ``OR2x2``, ``AND2x2``
``~threshold``           ``m = NOR2(NAND2(n0, n1), NAND2(n2, n3))``,      ``NAND2x1`` x2, ``NOR2x1``,
                         ``D = AND2(hit, AOI21(m, n4, 0))``               ``AOI21x1``, ``AND2x2``
=======================  ==============================================  ==============================

The hit register has no reset, so its own polarity is not read this way. The
script takes the old ``D`` net to carry ``hit``, and equivalence with the
changed RTL's netlist proves it (the same check fails release 1.1's block on
exactly this register). The ``AND2x2`` and its two nets are added to the hit
path. The threshold nets also feed the old comparison and are scan hops, so
they gain load on those paths too. The threshold changes only with
``PARAMS``, and every path through the new gates is timed as any other. In
capture the new gates are plain logic between scan flops, so the chains and
their order stay as they are.

Group and wire
~~~~~~~~~~~~~~

The script reads the views' spare group table, leaves out groups with a used
cell, and takes the group with the least added wire (Manhattan distance from
the group to the ``hit`` driver, the register's ``D`` and the five threshold
registers) that lies within the reach of both ends of the hit path. It moves
the spares' inputs off the group's tie net onto the design's nets, hangs the
register's ``D`` on the ``AND2x2``, and routes only the nets whose pins
changed, incrementally and within M1 to M7. No cell is added, removed, moved
or resized, and the fill stays. The script stops before detailed routing if
the hit path's setup slack at SS is negative at global route, and after it
if the routed fix misses setup or hold there.

Result
~~~~~~

On release 1.1's ECO'd block the script found the threshold registers
holding their bits, so the threshold nets carry ``~threshold``, and used the
second row of gates: ``NAND2x1`` x2, ``NOR2x1``, ``AOI21x1`` (its ``B`` left
on the tie net as the constant 0) and ``AND2x2``, all of group ``spare_n14``
in the north band. The group stands 7.1 um from the farther end of the hit
path, against a reach of 40 um, and the next complete groups were
``spare_n13`` (14.0 um) and ``spare_n15`` (23.3 um). The hit register's
driver, an ``AO21x1`` in SLVT, is no weaker than the spares that the reach
assumes.

The fix changed the pins of 12 nets: the five threshold nets, the old
``hit`` net, the five new nets and the group's tie net. The router rewired
those 12 and no other, on M2 to M4 with vias V1 to V3, and added 42.3 um of
wire, 11.3 um of it on the hit path (5.2 um from the driver to the
``AND2x2``, 6.1 um on to ``D``). Sign-off timing of the hit register's ``D``
with the kit update's extraction (run 028):

===================  ============  =============
Check                Release 1.1   Release 1.2
===================  ============  =============
Setup at SS          +108.4 ps     +78.9 ps
Hold at FF           +38.0 ps      +41.7 ps
===================  ============  =============

The ``AND2x2`` costs most of the 29.5 ps. The block's worst setup (+58.4 ps)
and hold (+9.8 ps) are elsewhere and did not move. 47 of the 48 groups stay
complete, and every register still has two of them within the reach.

1.2 GHz grade (release 2.0)
---------------------------

A second variant of the hub chip runs its channelizer at 2.4 GS/s, so its
banks take ``core_clk`` at 1.2 GHz (833 ps), 37.5 Msym/s a carrier at 16
carriers. The grade is release 1.2's function, threshold rule included,
with the same ports, formats, configuration and testbench, in the slot that
the chip keeps for the bank: the die, the pin sides, the pin order and the
pin positions of release 1.0. It is a new implementation from synthesis,
on the kit as updated. The 1.056 GHz grade and its releases stay as they
are. Every other limit is the 1.056 GHz grade's (``dec_clk`` 1,333 ps, 360
ps input and 600 ps output delay, SLVT share, drop, latency, output rate,
signal layers), and the limits stand in ``signoff/str_bank_1200.limits.toml``.

Build
~~~~~

The grade runs the frozen block's make rules in a make of its own
(``flow/grade_1200.mk``), which names the grade's files on its command line,
so the released configurations read nothing new.

=====================  ==========================================================
Input                  Grade
=====================  ==========================================================
Sources                release 1.2's patched copy, with ``core_clk`` at 0.833 ns
                       in its ``design.json`` (``make grade-source``)
Constraints            ``constraints/func.sdc`` and ``shift.sdc``, the 1.056 GHz
                       grade's, with the core period at 833 ps (``CORE_PERIOD``),
                       which also bounds the resets and the crossings
Flow settings          ``flow/config_1200.mk``, on top of ``flow/config.mk``
Pins                   release 1.0's frame (``flow/frame_pins.tcl``), read from
                       ``tests/cases/check_frame/release-1.0``
Platform               a copy of the kit's, file by file a link to it, but for
                       the kit update's ``setRC.tcl`` and extraction rules
Build folder           ``build/grade_1200``
=====================  ==========================================================

The kit update is in force from synthesis on. Synthesis bars the banned
cells, and so does every layout step that repairs timing. The floorplan and
detailed placement steps of the flow repair without setting the flow's cell
bar, so ``flow/dont_use.tcl`` sets it there first. In the 1.056 GHz grade
these two steps put weak ``xp`` cells and ``INVx1`` into the block, and the
kit update's ECO later swapped the banned ones. Every estimate in the flow,
its extraction and sign-off's use the scaled capacitance.

The 1.056 GHz grade's pins were placed by the flow's pin placer from where
their cells landed, so a new placement would move them. The grade places
every signal pin where release 1.0's frame has it instead, before the
floorplan step repairs timing, and keeps the frame's status for it. Floorplan,
macro placement, power grid, scan, spare cells, clock tree and SRAM clock tree
are the same scripts, which derive their sizes from the floorplan and the
cells that the kit allows when the grade is built.

Baseline
~~~~~~~~

Release 1.2's fixed routed block, timed by sign-off with the grade's
constraints and the kit update's extraction (run 031), misses setup by 55.6
ps at SS. Hold at FF is +9.8 ps. The failing endpoints by path class, from
``scripts/path_classes.tcl`` on sign-off's SS parasitics:

====================  ==========  ========  ===========
Path class            Worst (ps)  Failing   TNS (ps)
====================  ==========  ========  ===========
CORDIC stages         -55.7       66        -1,285.1
Farrow                -45.1       12        -175.6
Scheduler             -43.7       80        -1,100.9
Correlator            -35.2       1         -35.2
Egress                -32.1       2         -58.6
Estimator (loop)      -7.8        11        -36.7
Window read, SRAM     above +20     0         0
====================  ==========  ========  ===========

Every failing class is logic depth between registers of one unit. No path
through a macro, and no port path, is within 20 ps of failing.

Period budget
~~~~~~~~~~~~~

At 833 ps, after 28 ps of uncertainty, 78 to 93 ps of scan-flop
clock-to-output and 24 to 33 ps of setup at SS, and the 5% derate, about 660
ps are left for logic and wire at SS, against about 770 ps at 947 ps. The
input delay stays at 360 ps, so the input register's budget for its
pin-side wire and setup shrinks from 947 - 360 - 28 = 559 ps to 445 ps. The
output side stays on ``dec_clk``.

====================  ================================  ===================================================
Path class            At the 1.056 GHz block's build    Lever at 833 ps
====================  ================================  ===================================================
CORDIC stages         two 26-bit add steps, -55.7 ps    synthesis for 833 ps, then SLVT on what still fails
Scheduler             position and head update, -43.7   synthesis, SLVT
Farrow                13 x 10 multiply and add, -45.1   synthesis, SLVT
Accumulator loop      one cycle by design, -7.8         synthesis, SLVT; the loop has no stage to give
Window read           three-cycle read, met             none; macros stay where release 1.0 placed them
SRAM inputs           write and address, met            SRAM clock lead as built for 947 ps
Ports                 fixed budgets, met                register at the pins, as now
====================  ================================  ===================================================

The levers, in the order we use them:

- Synthesis at 833 ps with the banned cells barred. The 1.056 GHz block's
  adders and multiplier were mapped for 947 ps, and each failing class is
  logic depth of that mapping.
- SLVT within the cap. Repair may swap any cell to SLVT, as in the 1.056
  GHz grade. The cap is 28% of cells, and we plan for at most 10% (about
  5,000 cells), so that hold at FF and leakage stay near the 1.056 GHz
  block's.
- Placement. Floorplan, macro row, bands and density stay, because no class
  that touches a macro or a port is near failing. Macros and spare groups
  would move only where a path report called for it.
- SRAM clock lead. The SRAM tree gives the macros 77 to 93 ps of lead at
  SS. With it, release 1.2's block at 833 ps kept +38.5 ps on the plan
  macros' write enable (from ``u_ingress.cfg_word``) and +60.7 ps on their
  read (run 031), so the lead stays as built and may not grow: the grade's
  clock tree check allows at most 120 ps.
- Useful skew on a leaf net, only where a class misses by a few ps after the
  tree.
- An RTL stage, only where a report shows that the levers above cannot close
  a class. The latency is 25 of 32 cycles, so a stage in the CORDIC or the
  Farrow (one cycle each) fits the budget. A stage in the accumulator loop
  cannot help, because the loop closes in one cycle by design.

Hold, drop and spares
~~~~~~~~~~~~~~~~~~~~~

- Hold at FF. SLVT cells are faster at FF too, so each one on a short path
  needs hold repair. Hold is repaired with the 1.056 GHz grade's 5 ps margin
  after the tree, and most hold buffers sit on scan hops, whose length does
  not depend on the period.
- Drop. The stated SRAM power scales with the clock (2.28, 1.14 and 1.37
  mW, 41.5 mW in all against 36.4), and the logic's switching power
  scales with it. The 1.056 GHz block's 2.26% on VDD, at the FIFO macro in
  the south-west corner, would become about 2.6% if everything scaled by
  1200/1056, above the block's 2.5% share of the specification's 3%.
  Measured with the 1.056 GHz grade's grid, it was 2.46% (run 033).
- Grid. The bump array over the slot is the chip's, so the M9 straps and
  their feed points stay. The first VDD bumps stand at x = 35 um, and
  everything west of them, the FIFO pair among it, takes VDD sideways on M8
  from there: about 15 mA on the south band's five M8 straps over 30 um,
  12.8 mV of the 17.2 mV peak (run 038). The grade adds twelve VDD straps
  on M6 (0.544 um, two in each gap between the M6 pairs) over the south
  band, in parallel with M8. VSS has bumps over the corner and stays at
  1.19%.
- Drop margin. The SRAM power is stated, not characterized, and the
  activity is one workload's. We keep 0.5% of the block's 2.5% in hand, a
  drop of at most 2.0%, so that the current in the corner may be 25% above
  what the stated power and the workload give before the share is used up
  (2.0% x 1.25 = 2.5%). The grade's sign-off goal holds 2.0%. Measured, the
  drop is 1.75% on VDD, at the SRAM clock buffers atop the FIFO gap, so the
  share allows 43% more current there.
- Spare reach. A fix's net may add 10% of the period at SS, half for each
  net: 41.7 ps at 833 ps, which gives 35.9 um, taken as 35 um. The groups
  are laid by release 1.1's rule for 34 um, and the spare check holds every
  register's second group within 35 um less 1 um. The margin covers the
  register moves after the check and the rule's own worst case, in which a
  register at the far edge beside a group has the next group exactly at the
  pitch's reach (run 037). At the south band's west end FIFO macro 0 and its
  halo fill the band for 11.4 um from the first slot, more than the half
  interval (9.5 um) that a group may move, so the grade lets that group pass
  the macro into the gap between the FIFO macros. The rule then gives 60
  groups, which the spare check holds. The count follows the placed control
  logic, so a new placement can change it, and the check then says so. At
  SS, 212 control endpoints (211 in the scheduler) have less than the 83 ps
  that a fix may add, and 2 less than one net's 41.7 ps (run 037), so a fix
  on one of them takes a nearer group or checks its slack first.

Result
~~~~~~

Synthesis at 833 ps closed every class on the first build (run 032), and
repair put SLVT on a few hundred cells, so no further lever was used: no
useful skew, no RTL stage and no macro or spare move. The build that the
grade releases has release 1.0's pins (run 033):

====================  ================================  ==============================
Figure                Release 1.2's block at 833 ps     Grade (run 033)
====================  ================================  ==============================
Setup at SS           -55.6 ps (run 031)                +30.8 ps (scheduler position)
Hold at FF            +9.8 ps                           +7.2 ps
CORDIC, worst         -55.7 ps                          +40.5 ps
Farrow, worst         -45.1 ps                          +39.8 ps
Scheduler, worst      -43.7 ps                          +30.0 ps
Estimator, worst      -7.8 ps                           +44.8 ps
SLVT share            0.91%                             0.58%
Synthesized cells     43,745                            43,394
Static drop, VDD      2.26% at 1.056 GHz                2.46%
Power at TT           116.4 mW at 1.056 GHz             132.4 mW
Spare groups          48                                48
====================  ================================  ==============================

Runs 037 and 038 then laid the spares at the grade's own reach and added the
M6 straps. The layout is the same floorplan and netlist:

========================  ==============================  ==============================
Figure                    Run 033                         Runs 037 and 038
========================  ==============================  ==============================
Spare reach, pitch        40 um, 40 um                    35 um, 34 um
Spare groups              48                              60
Second group, farthest    39.80 um                        33.80 um (1.20 um left)
Static drop, VDD and VSS  2.46% and 1.19%                 1.75% and 1.19%
Setup at SS, hold at FF   +30.8 ps, +7.2 ps               +28.3 ps, +6.8 ps
========================  ==============================  ==============================

Release 3.1 stitches the grade's chains from its fixed pins (Scan chains at
fixed pins, below). With the flops free of chains strung across the core
during placement, setup at SS rose to +48.4 ps, hold at FF is +5.7 ps, the
drop 1.74%, and 61 spare groups fit the placed control logic (run 041).

Release 3.3 adds the missing-beat fix's 528 flops and their logic to the
same outline. Synthesized balanced, as before, that put the starting
utilization at 54.3%, so the grade now synthesizes for area and starts at
53.9%, within the point that the floorplan check allows. The south band's
first spare group cannot stand beside the FIFO macros and passes them, so
the west end column takes a second group at the band's edge, and every
register has two groups within 33.3 um (run 046).

Release 4.1 adds the terms for entries with B = 0 (Missing second beat,
below). Synthesized for area at 833 ps, the grade then started at 54.04%,
past that point, so its synthesis reads the constraints at 870 ps, where
it starts at 53.91%. Layout, repair and sign-off keep 833 ps, and the
routed grade has +54.6 ps of setup slack at SS (run 051).

20-carrier derivative (release 3.0)
-----------------------------------

A hub that carries 80 return carriers takes four banks of 20. The
channelizer group still delivers two samples a cycle at 1.056 GHz, so each
carrier runs at 528/20 = 26.4 Msym/s and the bank's rates, clocks, ports,
budgets and every limit are the 1.056 GHz block's. The derivative is
release 1.2's function, threshold rule included, with ``NUM_CARRIERS`` at
20. It is a new implementation from synthesis on the kit as updated, like
the 1.2 GHz grade, and the limits stand in
``signoff/str_bank_n20.limits.toml`` (level ``str_bank_n20``).

Build
~~~~~

The derivative runs the frozen block's make rules in a make of its own
(``flow/n20.mk``), as the grade does, so the released configurations read
nothing new.

=====================  ==========================================================
Input                  Derivative
=====================  ==========================================================
Sources                release 1.2's patched copy and ``rtl/str_bank_n20.sv``
Top                    ``str_bank_n20``, the same ports as ``str_bank``, with one
                       instance ``u_bank`` of ``str_bank`` at 20 carriers
Constraints            ``constraints/func.sdc`` and ``shift.sdc``, as released
Flow settings          ``flow/config_n20.mk``, on top of ``flow/config.mk``
Pins                   release 1.0's frame, mapped onto the new edges
                       (``flow/n20_pins.tcl``)
Platform               the grade's copy with the kit update's wire values
Build folder           ``build/n20``
=====================  ==========================================================

The carrier count is set by the top, not by editing a source. Sign-off
elaborates the top with its own parameters and runs the testbench on the
flat netlist, where no parameter can be passed, so the derivative's top is
a module of its own whose only content is the bank at 20 carriers. The
testbench takes the top's name and the carrier count from its defines, and
the model and case generator take the count as an option that defaults to
16, so the released cases stay as they are. Every instance path of the
derivative starts with ``u_bank.``. The constraints name only ports and
the synchronizers' first stages by a pin pattern below any hierarchy
(``*stage1*/D``), so they serve the derivative as released, and the flow
check fails on any constraint that matches nothing. The sign-off
configuration names the crossings with the prefix, and the spare scripts
and the path-class report strip it (``BANK_PREFIX``).

The kit update is in force from synthesis on, as in the grade: synthesis
and every repairing layout step bar the banned cells, and every estimate
and extraction uses the scaled wire capacitance. What the bar alone
does is judged on release 1.2's 16-carrier RTL (Period budget below).

Units at 20 carriers
~~~~~~~~~~~~~~~~~~~~

=====================  ==============================================================
Unit                   What changes from 16 carriers
=====================  ==============================================================
Ingress                a round is 40 beats, pairing state and hold registers for 20
                       carriers, tags 20 to 31 out of range
Estimator              20 accumulator pairs; the read one stage ahead of the loop is
                       20-way, and the loop's result fans out to 20 pairs
Scheduler              round robin over 20 carriers, three contexts each, 20
                       position counters; the plan is walked one round ahead, so
                       plan writes must land one round of 40 counted beats before
                       the switch point, not 32 cycles
Window buffer          20 macros, five groups of four (carriers 16 to 19 are the
                       fifth) into group registers, and a 5:1 select at the
                       interpolator
Correlator             history and count banks for 20 carriers
CORDIC, Farrow         unchanged, one symbol a cycle
Egress                 unchanged, 128 entries of credit
=====================  ==============================================================

The issue rate does not change. At 20 carriers the bank still takes two
samples a cycle and gives 0.5 symbols a cycle, and the credit of 128 FIFO
entries is shared by more carriers. Counted in each carrier's own symbol
periods, which are 2N cycles long, its catch-up after a preamble does not
depend on N. The
preamble bound of the interface (at most 64 symbols) still keeps every
carrier's lag inside its 256-symbol window.

Size
~~~~

About 2,000 cells a carrier (run 016) give about 52,000 synthesized cells
and 56,000 placed before spares. The locked ``cells`` (112,000) is a
ceiling at twice the planned size, not a target. The count of the first
synthesis is recorded in the runs table and below.

Macros
~~~~~~

Twenty window buffers, two plan macros and two FIFO halves, 24 in all:
20 x 16.72 x 42 + 2 x 8.93 x 42 + 2 x 8.36 x 28 = 15,263 um2, against
12,454 um2 at 16 carriers.

Outline
~~~~~~~

The outline keeps the 16-carrier bank's arrangement and data flow: 4:1,
long axis east-west, the channelizer on the north edge, the decoders on
the south edge, clocks, resets and scan on the west edge.

- One macro row of ten window pairs (39.44 um each) and the plan pair
  (23.86 um) is 418.3 um long, and 424.3 um with its 3 um halos.
- At 53% utilization the core is (A + 15,263 + taps) / 0.53 um2 for A um2
  of cells. The first synthesis gives A = 7,803 um2 (50,496 cells) and
  about 214 um2 of taps, so the core at 53% would be 43,922 um2, or 422.3
  by 104.0 um, 2 um short of the row.
- The row therefore sets the core's width, with ends only as wide as the
  halos: 424.44 um (7,860 sites) by 104.49 um (387 rows), and the die is
  4:1 around it, 426.60 by 106.65 um (45,497 um2). The die is 4:1, not the
  core, as at 16 carriers.
- Utilization at that core is 52.2% by the floorplan check's count, within
  the one point of 53% that the check holds.
- The die stands in the derivative's locked limits as ``die_area_um2`` at
  most 45,497 um2, fixed at its RTL freeze, which is its first synthesis,
  since the RTL is release 1.2's.

The bands keep their roles. From south to north: the south band with
scheduler, interpolator, correlator, egress and the FIFO macros at its west
end, the macro row, and the north band with ingress, configuration and
estimator under the input pins. The core is about 10 um taller than at 16
carriers, and the macro row keeps its distance from the north edge, so the
south band grows from 32 to about 42 um.

Macros and channels
~~~~~~~~~~~~~~~~~~~

``flow/macros.tcl`` places the row from the centre out, as at 16 carriers:
the plan pair in the centre, carriers 0 to 9 in five pairs west of it and
10 to 19 in five pairs east of it, each pair's west macro flipped so that
both pin edges face a 6 um channel under a hard placement blockage. The
outermost macros' backs face the core's west and east edges across their
halos, and no cell is placed there. Read group 2 (carriers 8 to 11) sits on
both sides of the plan pair, so its group register is under the plan pair,
in the middle of the south band, like the others under their groups.

Pins
~~~~

The pins keep release 1.0's sides and order. Their positions follow the
units that they serve, which stretch with the row:

- North (``in_*``) and south (``out_*``) pins keep their place along the
  edge in proportion to the core's width.
- West pins keep their distance from the south edge in the south band and
  from the north edge in the north band. At 16 carriers the row ended 20
  um short of the west edge, and some west pins sat at the row's height
  (``core_clk``, ``dec_clk``, ``dec_rst_n`` and a few scan pins). Now the
  row reaches the west edge across its 3 um halo, so those pins move, in
  their order, to the nearest band edge at the minimum pin pitch.

``flow/n20_pins.tcl`` places them from release 1.0's frame and fixes them
before the floorplan step repairs timing. The floorplan check holds the
sides, and a pin-order comparison with the frame holds the order.

Power grid and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid script is the 16-carrier block's, which derives every strap from
the core. The SRAMs draw 44.4 mW at the stated power against 36.4 mW, and
the logic about a quarter more, so the drop rises at the same bump density.
The block's share of the specification's 3% is 2.5%, and the derivative's
sign-off configuration holds it with a goal. The first build dropped 2.34%
on VDD at the FIFO macro in the south-west corner, 0.16% under the share,
so the derivative takes the grade's extra VDD straps on M6 over the south
band, which carry the current sideways beside M8 (1.69%, run 035).

The feed points are derived from the chip's bump array over the new die,
never copied from the 16-carrier configuration, whose last points stop
about 57 um short of the new core's east end:

- Bump columns stand 25 um apart, VSS and VDD in turn, the first a VSS
  column 13.08 um from the die's west edge, as over the 16-carrier slot.
  A column is used where its 16 um pad lies inside the die.
- Two bump rows stand 50 um apart, centred on the die's height.
- Each pad covers the two M9 straps 3 um either side of its column, fed at
  the row and 8 um above and below it.

Clock tree and SRAM clock
~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/clock_tree.tcl`` and ``flow/sram_clock.tcl`` find their objects by
query and derive their sizes from the floorplan, so they serve the
derivative unchanged: a root at the ``core_clk`` pin, a kept trunk 2 um
under the macro row to the centre of a core about 41 um wider, leaf
clusters no wider than the north band, and the SRAMs' own early tree with
one buffer for each pair of clock pins that face a channel, now 24 core-side
clock pins. The lead that the SRAMs take is checked as at 16 carriers.

Scan and spares
~~~~~~~~~~~~~~~

Scan keeps 16 chains on the same ports, chain 15 on ``dec_clk`` (170
flops) and 769 to 780 flops in each of the others. Spare groups follow
release 1.1's rule at 947 ps (40 um reach). The row now reaches both ends
of the core, so the macro-row end columns that held two groups each at 16
carriers no longer exist. The south band's line crosses the FIFO macros,
and its first group then stands above them, out of reach of a second group
for the registers at the foot of the gap between the macros, so the gap
gets a group of its own (``SPARE_MACRO_GAPS``). The rule lays 55 groups,
with every register's second group within 38.8 um.

Period budget
~~~~~~~~~~~~~

The period, uncertainty and derates are the 1.056 GHz block's, so every
path class keeps its budget. The classes that select among carriers grow
by one mux level (16 to 20 inputs):

- The estimator's accumulator read, one stage ahead of the loop, is 20-way;
  the loop itself keeps its depth, and its result fans out to 20
  accumulator pairs.
- The scheduler's round robin arbitrates over 20 carriers (60 contexts).
- The correlator reads 20 history and count banks.
- The interpolator selects among 20 previous words (64 bits, 20:1).
- The window read's group registers reach the interpolator over up to 210
  um of wire (190 um at 16 carriers), through a 5:1 select.

The CORDIC, the Farrow arithmetic, the ports and the crossings do not
depend on the carrier count.

The derivative cannot show what the kit update's synthesis bar does, since
it also changes the carrier count and the row. Release 1.2's 16-carrier
RTL was therefore synthesized four times on the kit as updated, at 947 and
833 ps, with and without the bar (run 039). By synthesis's own estimate of
the layout:

===========  ============  ============  ===================
Period       Bar           Cells         Estimated slack
===========  ============  ============  ===================
947 ps       none          43,890        +10 ps
947 ps       kit update    42,895        +22 ps
833 ps       none          44,471        +10 ps
833 ps       kit update    43,414        +9 ps (the grade)
===========  ============  ============  ===================

The bar takes about 1,000 cells off at either period and moves the
estimate by no more than 12 ps, while synthesizing for 833 ps is what meets
833 ps. So the grade's 86 ps over release 1.2's block at 833 ps comes from
synthesis at that period, and its 351 fewer cells from the bar (synthesis
at 833 ps alone would have added 706). This rests on synthesis estimates;
no layout was built without the bar. The derivative is synthesized with the
bar, as the grade is, and its path classes are not read as the bar's
effect, because they change with the carrier count and the row as well.

Latency
~~~~~~~

The path from the last window sample to the FIFO write has no stage that
depends on the carrier count, so the latency stays 25 core cycles with no
other burst waiting, against the 32 allowed. The latency cases are run
again at 20 carriers.

Result
~~~~~~

The derivative met every target on its second build (run 035). The first
build held hold by 0.9 ps at FF on the ``in_data`` port registers, whose
clock arrives about 30 ps after the registers' mean, against which the
port's 0 ps minimum input delay counts, and dropped 2.34%. The second build
took the M6 straps and a hold repair margin of 10 ps.

====================  ================================  ==============================
Figure                1.056 GHz block (release 1.2)     Derivative (run 035)
====================  ================================  ==============================
Setup at SS           +58.4 ps                          +57.2 ps
Hold at FF            +9.8 ps                           +9.2 ps
Synthesized cells     43,745                            50,472
Placed cells          53,252                            57,953
SLVT share            0.91%                             0.58%
Static drop, VDD      2.26%                             1.69%
Power at TT           116.4 mW                          139.1 mW
Spare groups          48                                55
Latency               25 cycles                         25 cycles
====================  ================================  ==============================

Release 3.1 stitches the derivative's chains from its fixed pins (Scan
chains at fixed pins, below): setup at SS +51.3 ps, hold at FF +7.3 ps, drop
1.72% and 62,056 placed cells, of which 5,751 are hold buffers (run 041).

Scan chains at fixed pins (release 3.1)
---------------------------------------

The frozen block stitches its chains on the flow's first placement, which
ignores pins, and the pin placer then puts ``scan_in[i]`` and
``scan_out[i]`` beside each chain's ends. The grade and the derivative fix
every pin from release 1.0's frame before placement, so the flow skips that
first placement, and the stitch ran on cells that still stood where the
floorplan had put them. The bands were cut from an arbitrary order, and
after placement the chains started and ended anywhere in the core, up to
388 um from their pins in the grade (run 040). The frozen block keeps its
stitch as released, so that it and its two ECO configurations rebuild byte
for byte.

Stitch
~~~~~~

Where the pins are fixed (``SCAN_PINS_FIXED``), the chains are stitched
after the global placement with pins, before the spare groups are laid, so
that the flops stand where they will stay:

- The ``core_clk`` flops are cut into 15 bands by height, of equal count as
  before, and the ``dec_clk`` flops form chain 15.
- Band k goes to the chain whose two pins have the k-th lowest mean height.
  In release 1.0's frame that is chain k, since the pins are ordered by
  chain along the west edge.
- A chain starts at its band's flop nearest ``scan_in[i]`` and ends at the
  one nearest ``scan_out[i]``, by Manhattan distance. The rest of the band
  runs east along its south half and back west along its north half, as in
  the frozen block.
- Each scan port gets the buffer that placement gives every other port.
  Placement leaves constant ports unbuffered, and the scan outputs are tied
  low until the stitch, so without it the chip's load would sit on the last
  flop, which may also drive functional logic. The first build without the
  buffer put ``scan_out[15]`` on the output net of ``u_dec_reset.stage2``,
  which also drives ``out_valid``, and the grade's timing model then read
  ``out_valid`` 218 ps later than flat timing.

Scan pin reach
~~~~~~~~~~~~~~

A scan port's path inside the block enters its timing model as one arc,
and the model's error grows with that path. On the grade's run 040 build,
``scan_in[3]`` reached its first flop over 382 um through four inverters,
301 ps at SS, and the model read 5.81 ps less slack than flat timing, 1.9%
of the path. The context check allows 5 ps in all, and we give the scan
port's wire half of it:

- 2.5 ps at 1.9% is 130 ps of path inside the block.
- The buffered wire of that path cost 301 ps over 382 um, 0.79 ps/um, so
  130 ps is about 165 um.
- The floorplan check holds every scan pin within 160 um of its chain's end,
  in every configuration.

The frozen block's farthest end is 158.1 um from its pin (``scan_out[13]``),
within the bound, because its pins were placed after its chains. With the
new stitch the grade's ends lie within 60 um of their pins and the
derivative's within 119 um. The derivative's chains 10, 11 and 14 end
farthest, because the north band's nearest flops lie 90 to 119 um from
their pins.


Hold repair at its causes (release 3.2)
---------------------------------------

Release 3.1's stitch from fixed pins shortened every scan hop, and hold
repair's buffers then rose to 3,913 in the grade and 5,751 in the
derivative (run 041), with no measured cause. This section gives the
trace, the rule that removes the scan hops' cost, the correlation that
sets one hold margin, and the setup margin that keeps the release's setup
slack. Figures are from run 043 unless a run is named.

Trace
~~~~~

``make hold-table`` (``scripts/hold_trace.tcl`` and ``hold_trace.py``)
reads each routed block at the fast corner alone with the flow's placement
estimate. It follows every hold buffer's output through further hold
buffers, and through logic, to the first timing endpoints, and classes the
buffer by them: a scan hop into ``SI``, a register's ``D`` fed from an input
port, another register's ``D``, an SRAM input, or other (the scan-enable
tree, clock-gate enables, and buffers whose endpoints fall in several
classes). It then removes every hold buffer from the same database and
times it again, which gives the slack that repair started from on that
placement, and it gives each scan hop the clock arrivals and leaf buffers
of its launch and capture flops.

On release 3.1 (the table in ``runs/043-hold-repair.rst``):

- Scan hops took 2,984 of the grade's 3,913 hold buffers, 4,630 of the
  derivative's 5,751 and 3,639 of the frozen block's 4,163.
- No hop between two flops on one clock leaf fell under +8.5 ps before
  repair, in any of the three blocks (13,484 hops), and only one of them
  has a hold buffer. Hops between leaves fell to -15.7 ps, and 1,131 to
  1,615 of them lay under the 5 ps margin in each block.
- About 55% of the hops ran between leaves. The stitch orders flops by
  position in thin bands, while the tree clusters them in blobs of up to
  24 flops about 20 um across, so a band crosses each leaf several times.
- The ``in_data`` port registers' clock arrives about 36 ps after the
  registers' mean, against which the port's 0 ps minimum input delay
  counts: they start 30 ps short and take three or four buffers each.
- The SRAM inputs, whose pins need about 50 ps of hold, took 240 buffers in
  the frozen block, 536 in the grade and 733 in the derivative.

Scan order by the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scan hop has no logic. Its hold slack at FF is the launch flop's
clock-to-output and the hop's wire, less the capture flop's hold time, the
8 ps hold uncertainty, the capture clock's lateness against the launch
clock, and the 5% derate on each clock path below the point where the two
parted (reconvergence pessimism removes it above that point):

- Two flops on one leaf buffer part only at the leaf net, so both the skew
  and the derate are nearly nothing, and the hop keeps the flop's own
  margin, +8.5 ps or more before repair above.
- Two flops on different leaves part at least one buffer up. With 15 to
  25 ps a buffer at FF and up to 150 ps below the trunk, the derate costs 2
  to 15 ps, and the skew between branches adds up to 13 ps either way.

So the rule is: consecutive flops share a clock leaf wherever the chain's
flops allow, and only the hops from one leaf to the next are left for
repair. The leaves are known only once the tree is built, so the grade and
the derivative stitch again there (``flow/scan_order.tcl``, after the SRAM
clock group and before repair):

- The ``core_clk`` flops are grouped by leaf buffer, and whole leaves go
  to the 15 core chains, sorted by the height of their mean centre and cut
  into bands of even flop counts, each band to the chain whose pins' mean
  height is next, as at placement. Chains then hold 630 to 652 flops in the
  grade (641 to 651 before).
- Each chain starts at its unit whose first flop is nearest ``scan_in[i]``
  and ends at the unit whose last flop is nearest ``scan_out[i]``. Where
  that lies beyond 150 um, 10 um inside the floorplan check's bound, the
  chain takes the nearest unit of its domain from another chain. The
  stitch at placement follows the same rule. Its first version measured a
  unit from its first flop alone, and the derivative's chain 13 then ended
  on the core reset synchronizer, whose first stage stood beside
  ``scan_out[13]`` and whose second stage, the chain's last flop, 190.7 um
  from it.
- In between, the chain takes its leaves in a serpentine of their mean
  centres and a leaf's flops one after another, each the nearest to the
  last. A first trial took the next leaf by its distance in the tree
  instead: it left hops of up to 153 um, which loaded the launch flops'
  outputs, also functional nets, and repair then started from -252 ps of
  setup. With the serpentine it started at -17 ps.
- A flop and the flop whose ``D`` its output feeds straight stay together,
  so a synchronizer's first stage is always followed by its second, and no
  chain ends on a first stage. Chains keep their domains.
- The scan shift simulation and the floorplan check read the routed
  netlist and DEF of these two blocks, since the chains change after
  placement. CI checks the placed chains, which obey the same rules.

Hops between leaves fell from 5,423 to 793 in the grade and from 6,644 to
960 in the derivative, and the hold buffers on scan hops from 2,984 to 419
and from 4,630 to 626 (run 043). The cost is wire: a leaf's flops lie in a
blob, not a strip, and the chains' wire from pin to pin grew from 18,079 um
to 29,954 um in the grade.

Estimates, sign-off and one hold margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 035 set the derivative's hold margin to 10 ps because the ``in_data``
port registers held by 0.9 ps at FF in sign-off, where the flow's figure
after routing was +8.1 ps. That figure came from the report after routing,
which estimated the routed block's wires from its placement, and every
stage's estimate priced wires by the platform's wire values alone. On
release 3.1's derivative that estimate read ``in_data[28]``'s port net at
6.7 fF against 4.3 fF extracted (31 um from its pin on the north edge to
its input buffer), 7.4 ps more hold slack at the register than sign-off.
Three changes in the grade's and the derivative's flow set this right:

- Every stage estimates with the platform's extraction rules, the same
  that sign-off extracts with (``tools/layer_parasitics.tcl``).
- The report after routing reads an extraction of the routed DEF by
  sign-off's extractor, with the platform's rules and via resistances
  (``flow/extract.tcl``). The routing tool's own extraction read the
  double-spaced clock trunk nets 5 to 12% lighter than sign-off's, and
  the port registers hang on other branches than the register from which
  their budget counts, so on the derivative that extraction still read the
  class up to 4.7 ps above sign-off.
- The report times each corner in a session of its own, as sign-off does:
  with both corners loaded, the port budgets count from the register
  nearest the mean at both corners, a few ps off sign-off's at FF.

``make grade-hold-correlation`` and ``n20-hold-correlation``
(``scripts/hold_estimate.tcl`` and ``hold_correlation.py``) set each
endpoint's hold slack at FF beside sign-off's (tables in
``runs/043-hold-repair.rst``). On the ``in_data`` port
registers the report after routing now agrees with sign-off within 0.24 ps
in the grade and 0.09 ps in the derivative. The last repair's estimate, on
the global routes, reads that class 3.4 ps under to 0.2 ps over sign-off in
the grade and 4.4 ps under to 4.8 ps over in the derivative: the estimate
of each clock branch differs by up to 3 ps, and the port registers and
their reference register sit on different branches.

The hold margin must cover that last estimate's optimism at the endpoints
that the repair leaves near the margin. Where it reads under 10 ps, it read
at most 1.0 ps more than sign-off in both blocks. The optimism grows with
the slack: under 20 ps it reached 6.0 ps on a scan hop that it read at
16.8 ps (sign-off 10.8 ps), and 4.8 ps on the port registers, whose
buffers leave them at 15.8 ps or more in sign-off. So both blocks repair with
the 1.056 GHz block's margin of 5 ps, which leaves at least 4 ps where the
repair ends. No class gets a margin of its own. The SRAM inputs are the
class that would need one: the global-route estimate reads their hold up to
63 ps above sign-off, and in the derivative up to 7.1 ps above it at the
ten SRAM pins that it puts under 20 ps. Sign-off's worst SRAM pin holds by
+6.5 ps (``u_window.g_buffer[0]``'s ``addr_in[3]`` in the derivative), so
none fails; the release notes list it as a weakness.

Setup margin at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair on the global routes is the last one before routing. With the
rules, its setup estimate on the grade's worst path read +31.0 ps where
sign-off read +31.2 ps (trial build). Release 3.1 signed off at +48.4 ps in
the grade and +51.3 ps in the derivative, and this release keeps setup
within 2% of the period of those figures (16.7 and 18.9 ps). The repair on
the global routes therefore aims for 40 ps of setup slack
(``flow/grt_setup_margin.tcl``); the repair after the tree keeps 0. In the
released grade that repair started from 41 endpoints under the margin and
sized 2,412 cells together (1,860 up, +0.2% of cell area), and the grade
signs off at +66.7 ps and the derivative at +98.3 ps.

Chain 15
~~~~~~~~

The stitch at placement orders a band east along its south half and west
along its north half. Chain 15's ``dec_clk`` flops stand in a narrow column
at the west end, so the chain ran up and down it: 1,161 um of scan wire in
the grade against 341 um before release 3.1, and 833 um in the derivative.
With the pins fixed, a band that stands taller than it is wide now runs
along its height, north along its west half and south along its east half.
After the tree the chain is ordered by leaves like the others. Its wire
is now 399 um in the grade and 439 um in the derivative as placed, and 402
and 506 um as routed; the per-chain figures are in the run record.

Missing second beat
-------------------

A carrier that misses its second beat in a round has no word for that round,
and where the round is an estimate round of its burst, no estimate.
``interface.rst`` (Missing beats) states the outcome: a burst sends its
records up to its first symbol that uses a missing word or a missing estimate,
and every other burst is sent in full and on time. The model's records already
follow this rule, since it builds a symbol only from words and estimates that
exist. Release 3.2's RTL does not, in four ways:

- A burst whose estimate 0 is missing never starts issue, so it holds its
  carrier's head context until the next ``ALIGN``, and none of the carrier's
  later bursts leave.
- A missing word resets the carrier's count of contiguous words (``run``), so
  every word before it becomes unreadable. A burst that still has symbols on
  those words, whether it needs the missing word or not, stalls until its
  window overrun 128 rounds later, and the carrier's next burst waits behind
  it.
- A burst whose estimate j (j >= 1) is missing waits at the estimate switch
  until its window overrun.
- An entry with P = 0 or B below P has its last preamble round outside the
  burst, so its estimate 0 never comes and it holds the head context as in
  the first case, although every beat arrives.

Logic
~~~~~

The fix is in ``str_scheduler``, in each carrier's context ring.
``eco/fix2.patch`` carries it as a patch on release 1.2's copy, the RTL with
``eco/fix1.patch`` applied from which the 1.2 GHz grade (``str_bank_1200``)
and the 20-carrier derivative (``str_bank_n20``) have been built since
releases 2.0 and 3.0. A missing
second beat is seen at the end of its round, where ingress's
``round_incomplete`` marks every carrier without its second beat.

- ``run`` counts rounds since ``ALIGN`` (saturating at 128), a missing round
  included, instead of resetting. A word before a missing one stays readable.
- Each of the three context slots gets ``cut_valid`` and ``cut_word`` (8
  bits), the first missing word after the slot was taken, ``start_cut``, set
  when the word of the round before its start is missing, and ``lost``, set
  when the carrier misses its second beat in an estimate round of the burst
  that the estimator is running on that slot. A slot clears its flags when
  an entry is taken into it, except that an entry taken in the very cycle
  that ends a round with the missing beat gets ``start_cut`` at once.
  ``ALIGN`` and a core reset empty the ring as before, and a flag left in an
  empty slot is never read, since every ending condition needs a valid head.
- At a missing second beat in round g, the context taken in that round (its
  start is g + 1) gets ``start_cut``. Every older valid context without a cut
  gets ``cut_word`` = g. The estimator's context gets ``lost`` if g is one of
  its estimate rounds (``mode_estimate``).
- ``lost`` is also set when the estimator leaves the slot's burst before its
  last preamble round, at the end of the burst's last round (P = 0 or B
  below P) or when the carrier's next burst starts first. Estimate 0 can then
  never come, so the burst ends as if it were missing. The estimator still
  runs one round for an entry with B = 0, so ``mode_estimate`` needs B above
  0, and that burst is marked at the end of its one round whatever P is.
- The head burst ends (``done_now``) when its next symbol's low or high word
  equals ``cut_word``, when it has no estimate and ``lost`` is set, when it
  waits at an estimate switch with ``lost`` set, and, at the moment it would
  start issue, when ``start_cut`` is set and tau_0 is below 1024, since
  symbol 0 then starts in the word before the start.
- An ended burst frees its slot once the estimator has left it, at the end of
  its last round or when the carrier's next burst starts, as for a window
  overrun.

Each ending condition is exact, so the RTL sends the model's records and the
cases check each burst's record count, not only its order.

- Words of one burst are used without a gap: symbols step 2 to 6 samples and
  read four, so no word between a burst's first and last is skipped. The
  first missing word at or after the burst's start is therefore the first
  that it would read, if it reads one at all. A missing word after its last
  used word is never reached, and the burst is sent in full.
- Only the word before the start may be missing without being used, and
  ``start_cut`` holds it apart, so ``cut_word`` still takes a later missing
  word of the same burst.
- A context taken after round g starts at g + 2 or later and never reads the
  word of round g.
- A symbol that uses a missing word is never ready before the cut is set,
  because the word is newer than ``newest`` until a later round completes, and
  the cut is set at the end of the missing round itself.
- Eight bits suffice. When the cut is set, the missing word is at most
  ``newest`` + 1, and the head's word is at least ``newest`` - 127, beyond
  which the window overrun ends the burst, so the two lie at most 128 apart
  and cannot alias modulo 256. Seven bits would alias at exactly 128, which
  the plan's review found (``design_review.rst``, M1).
- With every second beat present, no slot is ever marked, ``run`` counts as
  before, and the RTL behaves as release 3.2's.

Two timings are assumed, and both hold by construction. An entry is taken
in the round before its start or not at all: one that finds three contexts
is dropped (``interface.rst``, Frame plan). An estimate reaches the scheduler
about ten cycles after the beat that completes it (``Latency`` above), less
than a round of 2N beats, so ``lost`` is only ever set for the estimate that
the head is or will be waiting for. A head at switch j whose estimate j + 1
is missing would be 128 rounds behind and is ended by the window overrun
first.

The fix adds 33 flops to each carrier (three slots of ``cut_valid``, eight
bits of ``cut_word``, ``start_cut`` and ``lost``), 528 at 16 carriers and
660 at 20, and the comparators and the head's selects. The 1.056 GHz block
(``str_bank_fix2``), the 1.2 GHz grade and the 20-carrier derivative are
built from the copy with both patches.

1.056 GHz block
~~~~~~~~~~~~~~~

Release 1.1's base layers carry 48 spare groups, 96 spare flops and 624
spare logic cells, of which release 1.2's threshold fix uses five gates. The
logic above needs per carrier 33 flops within the 40 um spare reach of that
carrier's context registers, which the placement spreads along the south
band (carriers 0 to 8, 10, 13 to 15) and the north band (9, 11, 12). In
release 1.2's routed block (run 030) each carrier has 10 to 16 unused spare
flops within the reach of some of its context registers, 56 distinct ones
over all carriers, against 528 needed.

We looked for smaller logic that still gives the specified outcome. Storing
the missing word once per carrier instead of per slot fails where a word
goes missing while an older context still reads before an earlier missing
word. Dropping ``lost`` and ending any burst that waits for an estimate
while it holds a cut saves three flops a carrier, and the rule allows the
shorter prefixes that this sends, but it still needs 30 flops a carrier, 480
in all, 8.6 times the spare flops within reach.

The 1.056 GHz block is therefore built anew, as ``str_bank_fix2``: the copy
with both patches, synthesized and laid out at 947 ps on the kit as updated
by the grade's flow (``flow/fix2.mk``), in the frozen block's slot. Its
outline, pins and macro placement are release 1.0's frame, which
``check-frame`` holds, its spares are laid by the grade's rule at the 40 um
reach, and every mask is new. The kit update ECO and the metal-only
threshold fix of the frozen routed block are no longer needed for it.
