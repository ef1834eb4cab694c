Design review
=============

The plan was reviewed against the requirements before design work started, by
reviews that had no part in writing it. Each finding below came with a failing
case worked through the plan: R1 to R11 from the first review, S1 to S5 from a
later review of the plan, L1 to L26 from reviews of the signed-off layout,
P1 to P8 from a review of the spare cell plan before its script was written,
F1 to F6 from the review of the threshold fix, G1 to G10 from the review
of the 1.2 GHz grade, and D1 to D4 and N1 to N4 from the reviews of the
20-carrier derivative, and M1 to M7 from the review of the missing-beat fix.
The last column names the testbench run (``+test=NAME``), assertion or flow run
that covers the finding. Its state is in ``tb/pending`` and
``signoff/pending``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - All 16 carriers end a 32-symbol preamble together and release 512
       symbols. Issuing one a cycle against a port that drains 0.71 a core
       cycle overflows the 128-entry FIFO.
     - high
     - The scheduler issues only against output credit (128 less entries held
       less records in flight). Catch-up runs at the port rate.
     - ``aligned`` (preambles of 32 and 64 on every carrier, every reference
       record must appear); assertion on a write into a full FIFO in
       ``str_egress``
   * - R2
     - One new word a symbol cannot follow the offset: after a step past a word
       boundary the next symbol needs two new words, and a burst's first symbol
       finds the previous burst's word in the register.
     - high
     - A symbol that needs two new words gets a read-only slot ahead of it. The
       position rule of the interface specification makes every step four
       samples plus the change of estimate.
     - ``long_drift`` (0.2% rate offset both ways, dithering at the wrap, all
       four base phases), bit-exact against the model
   * - R3
     - A synchronous reset misses a clock-gated bank that sees no traffic
       during the reset, so a stale burst sends records after release.
     - high
     - The synchronized reset is ORed into every clock-gate enable.
     - ``core_reset`` (carrier idle during a reset in mid-burst); four-state
       simulation from X
   * - R4
     - A short pulse on ``dec_rst_n`` is caught by the core side and missed by
       the decoder side, which then reads stale entries.
     - high
     - The FIFO sides reset by handshake; the specification gives a minimum
       reset length of 4 cycles and requires both clocks to run.
     - ``dec_reset`` (pulses at several phases; ``out_valid`` low until new
       records, no stale record)
   * - R5
     - Three or four CORDIC iterations a stage miss 947 ps (956 and 1,195 ps in
       a quick synthesis).
     - high
     - Two iterations a stage, twelve in all; latency 25 of 32 cycles.
     - Synthesis of ``str_cordic`` at SS; latency check at the FIFO write
   * - R6
     - After a core reset alone nothing realigns the superframe, so every later
       plan entry is taken late.
     - medium
     - ``ALIGN`` restarts the timeline; after a core reset the plans are empty
       and nothing starts until ``ALIGN``.
     - ``core_reset`` (reset at an arbitrary phase, ``ALIGN``, bursts checked
       against the model)
   * - R7
     - The throughput figure depends on its window: an arbitrary 20,000-cycle
       window reads 0.495 to 0.512 on a correct design.
     - medium
     - The figure counts whole superframes of a periodic, fully booked plan
       loaded beforehand.
     - ``workload`` (``FIGURE out_symbols_per_cycle``)
   * - R8
     - A read lost to an ingress write and retried the next cycle meets the next
       symbol's read to the same macro.
     - medium
     - The write is known a cycle ahead, and the scheduler never issues a read
       to a buffer in the cycle that ingress writes it.
     - ``consecutive`` (carrier 3 on eight consecutive beats); assertions on
       double booking in ``str_window``
   * - R9
     - With every carrier starting at the superframe boundary, the plan in force
       becomes readable only at the wrap, and the last entry is ready about 17
       cycles late.
     - medium
     - Entries are taken during the round before their start, and the switch
       point is the start of round L - 1.
     - ``boundary`` (every carrier at the boundary, reverse tie order, last plan
       write just before the switch point)
   * - R10
     - M6 and M8 are both horizontal, so a grid of M5, M6, M8 and M9 reaches the
       cells through few vias.
     - medium
     - Sparse vertical M7 straps join M6 to M8, with a cut pitch that keeps the
       V6 spacing rule.
     - Grid and static drop in sign-off, fed at the bump points
   * - R11
     - The locked ``cells = 96000`` is twice the planned 48,000.
     - medium
     - None. The figure is a ceiling, because synthesis settings alone move the
       count by half; the planned 48,000 stands and each synthesis is recorded
       against it.
     - Cell count of each synthesis in ``runs/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A configuration beat or a core reset that ends between a carrier's two
       beats shifts that carrier's pairing by half a symbol for good.
     - high
     - Pairing follows rounds of 2N beats; a configuration beat takes its
       carrier's slot with zero samples; ``ALIGN`` restarts every carrier's
       pairing, and after a core reset nothing counts until ``ALIGN``.
     - ``config_plan`` (configuration beats in live traffic), ``core_reset``
   * - S2
     - Two contexts a carrier are too few when a short burst follows one with a
       long preamble that is still being caught up.
     - medium
     - Three contexts a carrier, with the preamble at most 64 and a burst at
       least 64 symbols, both stated in the interface specification.
     - ``aligned`` (back-to-back bursts with 64-symbol preambles on every carrier)
   * - S3
     - A core reset clears the write pointer while the handshake request is
       still crossing, and the read side, seeing the pointer first, sends a stale
       record.
     - high
     - The side in reset sends its request first and holds its Gray pointer;
       pointers are cleared only after the acknowledge.
     - ``core_reset`` and ``dec_reset``; RTL simulation gives both
       synchronizers the same delay, so the skew itself is covered only by the
       structure of ``str_egress``
   * - S4
     - The plan swap is undefined when the next plan was not rewritten, is
       shorter, or is half written at the wrap.
     - medium
     - ``PLAN_COMMIT`` carries the entry count. The plans swap at the switch
       point only if one was committed; otherwise the plan in force repeats.
     - ``config_plan``
   * - S5
     - The carry-save fallback for the accumulator gives wrong sums once the
       leak is on, because shifting sum and carry apart is not shifting their
       total.
     - medium
     - The fallback is not used. The accumulators are binary and the loop
       closes in one cycle.
     - Synthesis and placed timing of ``str_estimator``

Layout review
-------------

The frozen block's routed layout and its scripts were read as a chip team
reads a block before it accepts it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The clock tree is the flow's stock tree. No script sets its cells,
       clustering or routing rule, the 20 SRAM clock pins are ordinary sinks,
       and neither the trunk from the west edge nor the early macro clock of
       the plan is built. The integration notes give no insertion delay.
     - high
     - ``flow/clock_tree.tcl`` builds the trunk and sets the tree from the
       floorplan and the kit update's allowed cells; ``flow/sram_clock.tcl``
       gives the SRAMs an early tree of their own and puts double spacing on
       the upper levels. Derived in ``plan.rst`` (Clock tree).
     - ``make check-clock-tree``; sign-off ``clocks`` and ``slack``
       (runs/020-designed-tree.rst)
   * - L2
     - No own script measures the tree, so insertion delay, port register
       skew and the SRAM lead are not known to the chip.
     - medium
     - ``scripts/check_clock_tree.tcl`` reports them at SS and FF, each
       corner alone, and fails where the tree is not built or a bound is
       missed.
     - ``make check-clock-tree``, ``make check-clock-tree-bad-inputs``
   * - L3
     - ``scan_en`` is held by case analysis in both modes at sign-off, so its
       change before the capture pulse is never timed, and its bound is read
       only by the flow.
     - high
     - ``shift.sdc`` gives ``scan_en`` the tester's 4 ns against the shift
       clock, with hold. ``func.sdc`` holds the flow to the same timing and
       states why it differs from sign-off there.
     - sign-off ``slack`` in ``shift`` (hold from ``scan_en`` was 92 ps short
       at first; runs/020-designed-tree.rst)
   * - L4
     - The ECO's checks do not show that the macros stay in place, and the
       scan shift and four-state runs are not run on the ECO'd netlist,
       which gained hold buffers on scan hops.
     - medium
     - ``scripts/check_macros.py`` compares all 20 macros with the frozen
       DEF; ``make eco-signoff`` runs it and the scan and four-state runs on
       the ECO netlist.
     - ``make eco-signoff``, ``make eco-check-macros-bad``
   * - L5
     - A scheduler counter moves only when two events of one carrier meet in
       a cycle (mutant survivor 22), and two scheduler branches are never
       reached.
     - medium
     - Directed runs ``dense_walk`` and ``estimate_queue``. ``dense_walk``
       failed on the frozen RTL (a full plan walk after ``ALIGN`` lost a
       burst, and two ``ALIGN`` beats in a row let a stale estimate take a new
       context), so the RTL was changed at the cause after the freeze (commit
       ``f03d608``). The survivor's term needs a head context 128 rounds
       behind, which the overrun rule has already abandoned, so it stays a
       survivor and is listed.
     - ``dense_walk``, ``estimate_queue``; sign-off ``coverage`` and
       ``mutants``
   * - L6
     - The block has no spare cells, so a fault found after the base masks
       are released needs new base layers.
     - medium
     - Spare groups in both bands (``flow/spares.tcl``), sized and placed as
       ``plan.rst`` (Spare cells) derives, and listed in the views.
     - ``make check-spares`` (also in the ECO's checks and CI's floorplan
       check), ``make check-spares-bad-inputs``
   * - L7
     - The README's picture shows the signal routing over the whole block, so
       the macro row, the bands, the pins and the clock trunk cannot be seen.
     - low
     - The README shows a floorplan picture of the routed block without
       signal routing, with the trunk and the spare groups marked; the routed
       picture stays in ``doc/``.
     - ``make picture``
   * - L8
     - ``flow/clock_tree.tcl`` types the site width (54) and the row height
       (270) in database units for the trunk buffers.
     - low
     - Both are read from the placement rows.
     - the flow's clock tree stage; sign-off ``placement``
   * - L9
     - The README calls the releases tags ``v1.0`` and ``v1.1`` and says
       ``git checkout v1.0 && make signoff`` rebuilds release 1.0, but the
       repository as delivered carries no tags, so a new clone cannot do
       that.
     - medium
     - Each release is named by its commit and run in the README's table of
       releases, and is rebuilt with ``git checkout COMMIT && make
       signoff``.
     - README (Releases)
   * - L10
     - The spare share is printed as 1.81%, 1.64% and 1.62% by three runs of
       the spare check (placed, routed frozen, ECO'd), and the README says
       1.6% of the placed cells.
     - low
     - The check prints the counts that the share divides (spares, and
       placed standard cells with the spares, without macros, fill, taps
       and decaps). The README quotes one figure with its DEF and run.
     - ``make check-spares``, ``make eco-check-spares``,
       ``make fix1-check-spares``
   * - L11
     - ``tests/fixtures/release-1.0/str_bank_frame.def`` is the project's own
       output, extracted by ``scripts/check_frame.py``, so it belongs in
       ``tests/cases/``.
     - low
     - Moved to ``tests/cases/check_frame/``, with its generator named in
       its first lines.
     - ``make check-frame``
   * - L12
     - The README of release 1.2 is 18.5 KB, with three targets tables and
       two pictures, so a reader must search it for what the chip takes.
     - medium
     - The README is cut to the design, one small layout picture, one
       targets table with the 1.056 GHz block of release 1.2
       (``str_bank_fix1``) and the 1.2 GHz grade (``str_bank_1200``) side by
       side, the releases by commit and run, the build, the tools and the
       open points. The history of releases 1.0 to 1.2 moves to
       ``releases.rst``.
     - README, cut to 6.2 KB, checked by reading
   * - L13
     - Run 030 says that the fixed block's abstract, its slow and fast
       timing models and its func and shift SDCs equal release 1.1's ECO'd
       block's byte for byte, but they were compared by hand with ``cmp``.
       No check repeats it, so a later metal fix that changed a view the
       chip reads would pass its own checks.
     - low
     - ``fix1-check-views``, one of the fix's own checks, compares the five
       views byte for byte, prints a line for each and fails when one
       differs or is missing.
     - ``make fix1-check-views``, ``make fix1-check-views-bad-input``
   * - L14
     - The grade's spares were laid for 947 ps, not its own period. At 833
       ps a fix at the full 40 um reach did not fit 302 control registers
       (15 lacked even one net's 47 ps), the farthest register's second
       group was 0.2 um inside the reach, and no check held the count of
       48. At the grade's 35.9 um reach the script found no room at the
       south band's west end, because the FIFO macro and its halo fill the
       band's height for 11.4 um from the first slot.
     - medium
     - The grade lays its groups at its own 35 um reach less a 1 um margin
       (``SPARE_REACH_MARGIN``), and the first south group may pass the
       FIFO macros along its line (``SPARE_PASS_MACROS``). 60 groups, every
       register's second group within 33.8 um, 212 control endpoints below
       a fix's 83.3 ps. The spare check holds the count and the margin.
     - run 037; ``make grade-checks`` (``check-spares``); ``make
       check-spares-bad-inputs`` (a group removed, a reach 0.5 um over)
   * - L15
     - The grade's drop was 2.46% against the block's 2.5% share, 0.04% of
       margin, while the SRAM power is stated and the activity is one
       workload's. 12.8 of its 17.2 mV came from VDD carried sideways about
       30 um on M8 to the FIFO corner.
     - medium
     - Twelve VDD straps on M6 over the south band in the grade only
       (``PDN_SOUTH_VDD_STRAPS``), with the bumps, M8 and M9 unchanged. VDD
       drops 1.75%, and the grade's goal holds 2.0%, so 0.5% of the share
       is kept in hand for a corner current 25% above the estimate.
     - run 038; sign-off ``ir`` and ``goals`` of the grade
   * - L16
     - The decoder must accept 80% of ``dec_clk`` cycles for the grade and
       70.4% for the 1.056 GHz block, and no bench run held ``out_ready``
       near that rate.
     - low
     - Own runs hold ``out_ready`` high in 88 of 125 cycles (70.4%) and in
       87, and for the grade in 100 and 99, on the workload measured over
       whole superframes once the backlog has settled. Each must deliver
       every record, and the figure must be 0.500 at the acceptance.
     - ``make acceptance`` (0.500 at the acceptance in all four
       configurations, 0.494 to 0.495 just below, no record lost); ``make
       acceptance-bad-inputs``
   * - L17
     - ``func_1200.sdc`` and ``shift_1200.sdc`` were the 1.056 GHz SDCs
       with one line changed, so a fix to one grade's constraints would
       miss the other, and the derivative would add a third copy.
     - low
     - One SDC per mode, with ``core_clk``'s period from ``CORE_PERIOD``
       (947 ps when unset), which the grade's make and sign-off modes set.
       The copies are gone.
     - run 036 (the frozen block's and the grade's netlists byte for byte
       as before, ``write_sdc`` and worst slacks unchanged on both routed
       blocks, and the grade with the variable unset fails)
   * - L18
     - The plan credited the grade's gain over release 1.2's block at 833
       ps to synthesis at 833 ps, but the grade's synthesis also barred the
       half and full adders, and no run separated the two.
     - low
     - Release 1.2's RTL synthesized on the kit as updated at both periods
       with and without the bar: synthesis at 833 ps gives the timing, and
       the bar takes about 1,000 cells off. Stated in the plan, with the
       caveat that it rests on synthesis's estimates.
     - run 039
   * - L19
     - The scan stitch cuts the flops into bands and leaves the pins to the
       pin placer, but the grade and the derivative fix every pin before
       placement. In the grade, chain 3 started 382 um from ``scan_in[3]``,
       and the timing model read 5.81 ps less slack on ``scan_in`` than
       flat timing, against the context check's 5 ps.
     - medium
     - The flow skipped its placement without pins there, so the stitch had
       run on unplaced cells. With fixed pins the chains are now stitched
       after the global placement with pins, each from the flop nearest its
       ``scan_in`` pin to the one nearest its ``scan_out`` pin, and both
       scan ports get a port buffer. The frozen block's stitch is unchanged.
       The floorplan check holds each scan pin within 160 um of its chain's
       end, derived in the plan, and fails on run 040's grade placement.
     - run 041 (ends within 60 um in the grade and 119 um in the
       derivative, context within 5 ps in every group, both records
       renewed), run 042
   * - L20
     - The derivative's bench sends no tag of 20 to 31, does not run
       ``config_plan``, and leaves two survivors that need timings no case
       makes.
     - medium
     - ``high_tags`` sends samples, a ``NOP``, ``PARAMS``, a whole plan and
       an ``ALIGN`` on tags 20 to 31 in mid-traffic, and the generator
       holds the model's outcome to ``doc/interface.rst``. ``config_plan``
       is written again for 40-beat rounds. The two survivors were a burst
       of carrier 6 or 19 that is never abandoned, which ``overrun_next``
       makes. Three survivors remain, each argued unreachable by legal
       input in ``tests/README.rst``.
     - ``+test=dense_walk,high_tags``, ``+test=aligned,config_plan``,
       ``+test=estimate_queue,overrun_next``, ``make n20-bad-inputs``,
       mutants 27 of 30 and 18 of 20 (were 26 and 17)
   * - L21
     - The plan said both that the derivative cannot show what the kit
       update's synthesis bar does and that its path classes beside release
       1.2's block show it.
     - low
     - The second statement is gone. The plan keeps run 039's separation
       at synthesis level and says the derivative's classes also change
       with the carrier count and the row.
     - run 039
   * - L22
     - Hold repair's buffers more than doubled with release 3.1's short scan
       hops (3,913 in the grade, 5,751 in the derivative), and no run said
       which endpoints they protect. The derivative repaired every endpoint
       with a 10 ps margin because one class, the ``in_data`` port
       registers, had read 7 ps more hold slack in the flow than in
       sign-off.
     - medium
     - The trace classes every hold buffer by its endpoint: scan hops took
       three quarters, and none between two flops on one clock leaf. The
       grade and the derivative now order each chain by clock leaves once
       the tree is built (``flow/scan_order.tcl``): 909 and 1,442 hold
       buffers, 0.093 and 0.123 a scan flop against the frozen block's
       0.425. The 7 ps came from the flow's report after routing, which
       estimated the routed wires from the placement without the
       extraction rules. Every stage now estimates with the rules, the
       report reads sign-off's extractor with each corner alone and agrees
       with sign-off on the port registers within 0.24 ps, and both blocks
       repair with one margin of 5 ps, derived in the plan. The repair on
       the global routes aims for 40 ps of setup, so that setup stays
       within 2% of the period of release 3.1's.
     - run 043 (trace, correlation, trial builds and records), run 044,
       ``make hold-table``, ``make grade-hold-correlation``, ``make
       n20-hold-correlation``, ``make hold-bad-inputs``
   * - L23
     - Chain 15's ``dec_clk`` flops stand in a narrow column at the west
       end, and the stitch orders every band by x, so the chain ran up and
       down it: 1,161 um of scan wire in the grade against 341 um before.
     - low
     - With the pins fixed, a band taller than wide runs along its height,
       and after the tree the chain is ordered by leaves like the others:
       399 and 439 um in the grade and the derivative as placed, 402 and
       506 um as routed.
     - run 043 (per-chain table), run 044
   * - L24
     - SRAM-input hold is estimated optimistically: the global-route
       estimate on which the last repair runs read it above sign-off by up
       to 63 ps, and by 4.4 to 7.1 ps at the derivative's binding
       endpoints, more than the 5 ps margin covers.
     - low
     - Traced on the derivative's ``u_window.g_buffer[1]`` ``addr_in[5]``
       (``make n20-hold-path``): the estimate clocked the SRAM 6.5 ps
       early on the SRAM group's nets, which the global route held on M4
       and the router laid on M6 and M7 at twice the spacing, and priced
       the flop's output net 36% heavier. Both flows now route clock nets
       globally from M6 and keep the register trunk and the SRAM clock
       group at four spacings on M4 to M7. At the SRAM inputs that the
       estimate puts under 20 ps it now reads -4.5 to +3.1 ps from
       sign-off in the derivative and +0.05 ps at the grade's one such
       pin, within the 5 ps margin.
     - run 046 (trace and correlation tables, ``make n20-hold-correlation``
       and ``make grade-hold-correlation``), run 047
   * - L25
     - ``runs/signoff/034-own-checks.txt`` held command lines naming the
       layout tool and its installed path outside ``tools/``.
     - low
     - The excerpts of runs 022 to 044 keep no command line.
       ``scripts/excerpt.py`` (``make excerpt``) writes every excerpt since
       and leaves command lines out; it fails on a log that has nothing
       left to keep.
     - ``make excerpt-bad-inputs`` (``tests/cases/excerpt``), the excerpts
       of runs 046 and 047
   * - L26
     - The opening comments of release 3.2's new scripts summarized their
       outputs and steps, and run 043's record was 651 lines.
     - low (style)
     - Each opening comment is cut to its section label and the one reason
       an engineer would not expect. Run 043's record keeps its
       paragraphs, trace table and before-and-after table in 342 lines,
       and its per-estimate correlation tables moved to
       ``runs/signoff/043-hold-correlation.txt``.
     - the scripts of release 3.2 as committed, ``runs/043-hold-repair.rst``

Spare cell review
-----------------

The requirements, the plan and its spare cell section were reviewed before
the placement script was written. Each failing case was shown on a copy of
release 1.0's build with spares added, or worked through the plan's rules on
its placement.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - One unused spare flop (clock, data and scan pins tied) fails four own
       checks: the floorplan check crashes tracing its clock, the flow check
       reports an unclocked register, and the scan and clock tree checks
       count a flop off the chains and without a clock.
     - high
     - Each check leaves out a flop only while it is an unused spare (named
       as one, clock on its group's tie cell) and says how many. A used
       spare flop must be clocked and joined to a chain, as ``plan.rst``
       (Flops in use) requires of a fix.
     - ``make check-bad-inputs``, ``make check-clock-tree-bad-inputs``
       (a tied clock on a flop that is no spare, and a spare on a real clock
       off the chains, must each fail)
   * - P2
     - The reach took the weakest spare as the driver of the net out to the
       group, but that net is driven by the design cell the fix taps. A
       ``NAND2xp33`` driving 40 um adds 124 ps against the 47 ps budget.
     - medium
     - The plan states the tap rule: tap registers or gates no weaker than
       the spares and rebuild weak gates from spares, or use a group within
       16 um, or a path with that slack.
     - ``plan.rst`` (Reach); ``scripts/spare_reach.py``
   * - P3
     - With groups at the interval centres, a corner zone at the south band's
       east end (x 372.8 to 383.4 um, y 1.2 to 11.5 um) had one group within
       40 um; its second was 50.5 um away.
     - medium
     - The first and last groups of each band stand at the core's ends.
     - ``make check-spares`` (two groups within the reach of every register)
   * - P4
     - "The nearest leaf net" is gated for half the groups, and a spare flop
       on a gated leaf is clocked only while that bank is enabled.
     - medium
     - A fix takes the nearest leaf without a clock gate, or the gated leaf
       whose enable governs the mended logic. The views give each group's
       nearest leaf of each kind.
     - ``str_bank_spare_groups.csv`` in ``make views`` and ``make eco-views``
   * - P5
     - The plan named groups for ``dec_clk`` spares of which one has no
       ``dec_clk`` register within reach, and the reset tree lies 44 to 58 um
       from the east-end groups.
     - low
     - The group table names the groups with a ``dec_clk`` leaf in reach.
       The reset leg is timed on its own (reset paths had at least 236 ps
       of setup slack in release 1.0's ECO sign-off, and 134.6 ps in the
       trial build).
     - ``str_bank_spare_groups.csv``; ``plan.rst`` (Flops in use)
   * - P6
     - Figures of the spare section did not follow from its own rule and
       data: the group count, 14 logic cells for 13, the tie loading and the
       estimator's place.
     - low
     - Corrected from the trial placement (run 024).
     - ``plan.rst`` (Spare cells)
   * - P7
     - The move rule named channels, halos and the FIFO macros but not the
       tap cells, and 5 of 46 nominal spots overlap one.
     - low
     - Fixed cells are obstacles in the rule, as in the script.
     - ``make check-spares``; sign-off ``placement``
   * - P8
     - The requirements say every cell serves the function; spares do not.
     - low
     - Recorded here and in ``plan.rst`` as the one exception, asked for so
       that a late fix needs no new base layers.
     - ``plan.rst`` (Spare cells)

Threshold fix review
--------------------

The requirements, the plan's threshold fix section and the one-term change
were given to a reviewer with no part in them before the fix stage was
committed, while the stage was being written. Each failing case was shown on
the changed copy or on release 1.1's ECO'd build, or worked through the
netlist where no case could be built.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - ``PARAMS`` while a burst is active. The RTL reads the live threshold
       when each symbol is correlated, the model fixed a burst's threshold
       at the end of its preamble, and the specification gave no outcome
       while the new rule invites the case (bursts running before the first
       ``PARAMS``, or 0 written to stop the search). A case with the first
       ``PARAMS`` after two preambles failed the copy's bench with a hit at
       k = 23 and k = 31 where the model expected none.
     - high
     - The specification gives the outcome: a hit uses the unique word and
       threshold in force when its symbol is correlated, so a burst that
       meets a change switches once in k order, and an active burst is
       defined at the ports. The copy's model lists, for each record that a
       change may reach, the settings it may use and the hit under each, and
       the copy's bench checks those hits by that rule and every other field
       exactly. The RTL and the layout fix are unchanged.
     - ``+test=core_reset,uw_threshold,params_mid_burst`` (1,252 records
       checked by rule); ``make fix1-rule-bad-inputs``; run 027
   * - F2
     - The model dropped configuration words before the first ``ALIGN``
       after a reset, against the specification and the RTL, so no case
       held ``PARAMS`` before ``ALIGN``, the natural order after a reset. A
       case with it failed the copy's bench.
     - medium
     - The copy's model takes them. The frozen model keeps the old
       behaviour, so release 1.1's generator still refuses such a case.
     - ``params_mid_burst`` (``PARAMS``, unique word and plan between a core
       reset and its ``ALIGN``)
   * - F3
     - The plan's fallback, tapping a later register of the hit bit, has no
       register to tap: the bit goes through an inverter into both FIFO
       macros, and the next registers are on ``dec_clk``.
     - medium
     - The fallback is gone. The plan says that no metal-only variant
       exists if the hit path lacks the slack, and the stage prints the
       bit's next endpoints.
     - ``doc/plan.rst`` (Threshold fix); run 028
   * - F4
     - The stage's slack bar (two nets' 47 ps) left out the ``AND2x2``'s own
       delay, and the hit path had only 2.7 ps above it, so a small change
       would stop a fix that needs about 30 ps.
     - low
     - The stage reads the fit from the hit path's slack at global route
       and after routing, and stops only on a negative slack.
     - ``make fix1``; ``make fix1-stage-bad-input``; sign-off ``slack``
   * - F5
     - Three statements of the plan did not match the netlist: synthesis
       keeps register polarity, the hit register has no reset to read its
       polarity from, and the threshold nets also feed the old comparison
       and are scan hops.
     - low
     - Reworded. The hit register's polarity rests on equivalence, which
       fails release 1.1's block on exactly that register against the
       changed copy's netlist.
     - sign-off ``equiv``; ``doc/plan.rst`` (Threshold fix)
   * - F6
     - The integration notes did not say that the decoder array sees no
       hit after a core reset until ``PARAMS`` is written.
     - low
     - Added, with the masks, views and port timing of release 1.2.
     - ``doc/integration.rst`` (Release 1.2)

1.2 GHz grade review
--------------------

The requirements, the plan with its 1.2 GHz grade section and the grade's
make, settings, constraint and sign-off files were given to a reviewer with
no part in them. The grade's first build (run 032) had already been timed,
so the reviewer also read its reports, and the whole sign-off run of the
build with release 1.0's pins (run 033) was in progress. The release runs
came after the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The drops of block and chip add. Scaling release 1.2's 2.26% (15.8
       mV) and the chip's 0.5% by 1200/1056 gives 2.57% and 0.57%, 3.14% in
       all, over the specification's 3%, while the grade's sign-off holds
       only the 3%.
     - high
     - Measured, the grade's block drops 2.46% on VDD (17.2 mV at the
       south-west FIFO macro) and 1.19% on VSS at 132.4 mW, within the
       block's 2.5% share, so the grid stays. A sign-off goal now holds the
       grade's drop to 2.5%, and the integration notes ask the chip for 0.5%
       at the grade's current.
     - sign-off ``ir`` and ``goals`` (goal ``ir_drop_pct`` at most 2.5);
       run 033; ``doc/integration.rst``
   * - G2
     - The grade's sub-make names the scaled platform copy as
       ``PLATFORM_DIR``. With ``eco/kit_update.py`` touched, ``make
       grade-checks`` would derive the shared kit from the copy's already
       scaled files, scaling M2 to M7 twice for every configuration.
     - medium
     - The kit update's rule takes its platform from ``KIT_PLATFORM_DIR``,
       and the grade's make sets it to the installed platform, so every make
       below it derives the kit from the kit's own files. The grade's check
       targets also build the platform copy first.
     - ``make -n grade-checks`` after touching ``eco/kit_update.py``: all
       five derivations read ``/opt/orfs/flow/platforms/asap7``
   * - G3
     - The plan said that a metal-only fix works the same way on both
       grades. A fix at the 40 um reach adds up to 94.7 ps, and at 833 ps
       302 control endpoints (301 in the scheduler) have less setup slack
       than that and 15 less than 47.4 ps, one net's worth (run 033).
     - medium
     - No claim of parity. The plan and the integration notes give the
       counts, and a fix on such a register must take a nearer group or
       check its slack first. Repairing the control paths to 95 ps of margin
       was not done.
     - ``doc/plan.rst`` (Hold, drop and spares); README open points
   * - G4
     - The spare rule gave 51 groups on the first build, not release 1.1's
       48, because the placed control logic gave more intervals a third
       group.
     - medium
     - On the build with release 1.0's pins the rule lays 48 groups (864
       cells), as in release 1.1. The count still follows the placed control
       logic, so another placement may lay a different count, and no check
       holds it to 48.
     - ``make grade-checks`` (``check-spares`` prints the count); run 033;
       README open points
   * - G5
     - At 1.2 GHz the bank sends 600 M records/s against 750 M/s of
       ``dec_clk``, so the decoder must accept 80% of its cycles (70.4% at
       1.056 GHz). A decoder at 75% keeps up with the 1.056 GHz grade, but
       behind the 1.2 GHz grade the FIFO fills in 3.4 us and bursts are
       abandoned after about 58 us of fully booked traffic. Nothing stated
       it.
     - medium
     - The interface states the decoder's acceptance for both grades, and
       the integration notes repeat it. No bench run holds ``out_ready`` at
       4 of 5 cycles, since the testbench and its cases are locked for this
       job.
     - ``doc/interface.rst`` (Throughput and latency); listed as open
   * - G6
     - The plan's SRAM margins (about 150 ps on writes, 200 ps on reads)
       came from run 015's stock tree. Measured, the plan macros' write
       enable had +41.8 ps and their read +72.5 ps, and the clock tree check
       still allowed a lead of 150 ps, which would take the writes below
       zero.
     - low
     - The plan gives the measured figures, and the grade's clock tree
       check allows at most 120 ps of lead.
     - ``make grade-checks`` (``check-clock-tree``, 77 to 93 ps at SS);
       sign-off ``slack``
   * - G7
     - The period budget took 65 ps of clock-to-output and 20 ps of setup;
       the SS library gives 78 to 93 ps and 24 to 33 ps, which leaves about
       660 ps, not 680. The input budget does shrink, from 559 to 445 ps.
     - low
     - Text corrected.
     - ``doc/plan.rst`` (Period budget)
   * - G8
     - CI checked the grade's placed netlist neither with the flow check
       nor for equivalence with the RTL.
     - low
     - ``make ci`` runs ``grade-ci-flow`` and ``grade-equivalence``.
     - ``make ci``
   * - G9
     - Touching ``flow/dont_use.tcl`` rebuilt nothing, and the floorplan
       check read only ``flow/config.mk``, never the grade's settings.
     - low
     - The grade's hook scripts are floorplan inputs, and the floorplan
       check reads the grade's settings file after ``flow/config.mk``.
     - ``make grade-check-floorplan``
   * - G10
     - The interface gave ``core_clk`` as 1.056 GHz only, and a comment in
       the grade's make file referred the reader to the plan.
     - low
     - The clock's row names both grades, and the comment states its reason.
     - ``doc/interface.rst``

20-carrier derivative review
----------------------------

The plan's section on the derivative was read against the requirements by
one reviewer with no part in it, who worked concrete cases through it (D1
to D4). A second reviewer, also with no part in it, was given only the
requirements, the whole plan with its derivative section and the
derivative's locked limits, before any build of the derivative (N1 to N4).
Every finding was taken into the plan before the first synthesis, and the
runs below are the derivative's.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The bench instantiated the design without a parameter, and the case
       generator fixed 16 carriers and 32-beat rounds. On a 20-carrier
       netlist beats 33 to 40 of each stimulus round are third beats of
       their carrier and are dropped, so every later round slips by eight
       beats, while the RTL bench still built 16 carriers and passed.
     - high
     - The derivative's top is a module of its own, ``str_bank_n20``, whose
       only content is the bank at 20 carriers, because sign-off runs the
       bench on the flat netlist, where no parameter can be passed. The
       bench takes the top's name and the carrier count from defines, and
       the model, the generator and the latency cases take ``--carriers``
       (default 16). Every released case regenerates byte for byte.
     - ``make n20-bench`` (12 runs at 20 carriers, every read group and
       carriers 16 to 19 reached), ``make n20-netlist-bench``, sign-off
       ``bench`` and ``gatesim``; ``make n20-bad-inputs`` (the released
       ``aligned`` case fails at 20 carriers)
   * - D2
     - The plan gave a 32-cycle lead for plan writes, one round only at
       N = 16. At 20 carriers a ``PLAN_COMMIT`` 36 beats before the wrap is
       inside 32 but after the switch point, so the next superframe runs
       on the old plan.
     - medium
     - The interface gives the lead as one round of 2N counted beats (40
       at N = 20) and what a later write does.
     - ``+test=plan_lead`` at 20 carriers (commits on the last beat before
       the switch point, on its first beat and 36 beats before the wrap);
       ``make n20-bad-inputs`` (records of a 32-beat lead fail)
   * - D3
     - "The smallest 4:1 die that holds the arrangement" let utilization
       fall to 44.6% with release 1.0's row ends.
     - medium
     - One row with ends only as wide as the halos. The first synthesis
       (7,803 um2 of cells) gives a core of 422.3 um at 53%, so the row
       sets it at 424.44 um, and utilization is 52.2%.
     - ``make n20-check-floorplan`` (utilization, keep-outs, pin sides,
       macro orientation, chains, layers); ``make check-pin-order``
   * - D4
     - Only the grade held the block's 2.5% share of the drop, and feed
       points copied from the 16-carrier configuration stop about 57 um
       short of the new core's east end.
     - medium
     - A goal holds the derivative's drop to 2.5%, and
       ``scripts/bump_points.py`` derives the feed points from the bump
       array over the derivative's die (17 columns, rows at 28.33 and 78.33
       um).
     - sign-off ``ir`` and ``goals`` (runs 035 and 040); the drop map's
       east end, east of x = 380 um, drops 0.73% on VDD and 0.58% on VSS
       against 1.69% and 1.32% at the FIFO corner in the south-west
   * - N1
     - Every instance of the derivative lies under ``u_bank.``. Constraints
       or reports that name cells by their path from ``str_bank`` match
       nothing, and the flow check fails, or with ``-quiet`` the crossings
       lose their bound.
     - medium
     - The SDCs name only ports and the synchronizers' first stages by a
       pin pattern below any hierarchy, so they serve as released. The
       sign-off crossings carry the prefix, and the spare scripts and the
       path-class report strip it (``BANK_PREFIX``).
     - ``make n20-ci-flow`` (no constraint matching nothing); sign-off
       ``crossings`` and ``slack`` (max delay) on run 035
   * - N2
     - A plan write 32 counted beats before the switch is legal by the
       released rule but lands after the walk has read the first entries
       at 20 carriers; the 32-entry ``dense_walk`` leaves 8 beats of
       round 0 unused at 20 carriers, so a late walk start would pass.
     - medium
     - The interface states the lead in 2N counted beats and the outcome of
       a later write. The derivative's ``dense_walk`` walks 40 entries in
       round 0.
     - ``+test=plan_lead`` and ``+test=dense_walk`` at 20 carriers
   * - N3
     - The plan mixed a 4:1 core with a 4:1 die. With a 4:1 core around
       the row, utilization is 51.2% and the floorplan check fails.
     - low
     - The die is 4:1 around a core of 424.44 by 104.49 um (426.60 by
       106.65 um), as at 16 carriers, and the plan gives the measured
       52.2%.
     - ``make n20-check-floorplan``
   * - N4
     - The budget named only two classes that grow with the carrier count,
       though the scheduler, the correlator and the interpolator's
       previous-word select also gain a mux level; and the derivative set
       beside release 1.2's block cannot show what the synthesis bar alone
       does, since the carrier count and the row change too.
     - low
     - The plan lists every class that selects among carriers. The bar is
       judged on release 1.2's 16-carrier RTL, synthesized on the kit as
       updated at 947 and 833 ps with and without it.
     - run 039; ``scripts/path_classes.tcl`` on run 035

Missing-beat fix review
-----------------------

One reader who had no part in the fix got the requirements and the plan's
section on it (Missing second beat) before the RTL patch was final, and
worked cases through it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - A burst lags 127 rounds behind ``newest`` (the decoder stalled) on
       word 172 when round 300 misses its second beat. A 7-bit cut word
       (300 mod 128 = 44) equals the head's word 172 mod 128, and the
       burst ends although every word it reads exists.
     - high
     - The cut word has 8 bits. The missing word is at most ``newest`` + 1
       and the head's word at least ``newest`` - 127, so they lie at most
       128 apart and cannot alias.
     - the plan's argument (Missing second beat, Logic). No case brings a
       missing beat to the window edge: a burst that far behind is also
       exposed to the overrun, and the cases check it as a prefix only
   * - M2
     - An entry is taken in the last cycle of round 40, which is also the
       cycle that marks round 40 as missing. If the take's clear wins, or
       the context counts as taken only from the next cycle, its
       ``start_cut`` is lost and symbol 0 reads the missing word.
     - high
     - The take sets ``start_cut`` from the mark of the same cycle, and the
       opening context counts from the take's own cycle. The plan states
       it.
     - ``+test=missing_beat_edges`` (an entry taken in the cycle that ends
       round 0, which misses its second beat), and the grade's fault
       ``missing_beat/start_cut_not_at_take.patch``
   * - M3
     - The plan assumed that every context is taken in the round before its
       start. With three contexts full in round 159, a take delayed to a
       later round would miss the marks of the rounds in between.
     - medium
     - An entry that finds three contexts is dropped, never delayed
       (``interface.rst``, Frame plan). The plan states it.
     - the scheduler's assertion on an entry for a full carrier, in every
       run
   * - M4
     - With N = 12 a round is 24 cycles. If estimate 0 reached the
       scheduler after the next round ended, a miss in that round could
       set ``lost`` for a head still waiting for estimate 0.
     - medium
     - An estimate reaches the scheduler about ten cycles after its beat,
       less than any round at N of 12 to 20, and a head waiting at switch j
       while estimate j + 1 goes missing is 128 rounds behind and ended by
       the overrun first. The plan states both.
     - ``+test=missing_beat`` (later estimate), ``+test=missing_beat_edges``
       (estimate 3 missing), the grade's faults ``no_lost_first`` and
       ``no_estimate_missing``
   * - M5
     - The specification now states the outcome of a missing beat, and the
       1.056 GHz block does not meet it, while the requirements accept the
       work when both configurations pass sign-off.
     - medium
     - The spares of the 1.056 GHz block's released base layers cannot
       hold the fix, so that block is built anew from the fixed copy
       (``str_bank_fix2``, release 4.0) in the same slot.
     - ``signoff/str_bank_fix2.toml`` in the release run, with
       ``+test=missing_beat_later`` and the grade's missing-beat faults
   * - M6
     - Dropping ``lost`` saves three flops of each carrier's 30, not six,
       and the 384 flops given for the smallest form belonged to no form
       the plan described.
     - low
     - Recomputed with the 8-bit cut word: 33 flops a carrier (528), and
       30 (480) for the smallest form, 8.6 times the 56 spare flops within
       reach.
     - the plan's section, the spare count on release 1.2's routed block
   * - M7
     - "Release 1.2's copy", "release 3.2's RTL" and "the 1.2 GHz grade"
       were not tied to a configuration, so a verifier could not tell what
       the patch applies to.
     - low
     - The plan names the copy (the RTL with ``eco/fix1.patch``) and the
       two configurations built from it.
     - the plan's section
