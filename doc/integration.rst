Integration notes
=================

The hub chip places four copies of ``str_bank``, one per channelizer group.
Each copy sits between its channelizer (north) and its burst decoder array
(south), unmirrored and unrotated, because its M9 straps are laid for the
chip's bump array. The ports and their protocol are in ``interface.rst``.

Configurations
--------------

Four configurations of the block are built and signed off from this
repository. The last three share one function, release 1.2's with the
missing-beat rule (``eco/fix2.patch``), and are built on the kit as updated.

- The frozen block, from the RTL through synthesis, layout and sign-off
  (``make final views``, ``signoff/str_bank.toml``). It is the baseline.
- The 1.056 GHz block, ``str_bank_fix2``, built at 947 ps in the frozen
  block's slot (``make fix2-views``, ``signoff/str_bank_fix2.toml``,
  1.056 GHz block below), for the chip's 64-carrier hub.
- The 1.2 GHz grade, built at 833 ps in the same slot (``make
  grade-views``, ``signoff/str_bank_1200.toml``, 1.2 GHz grade below), for
  the chip's 2.4 GS/s variant.
- The 20-carrier derivative, built at 947 ps in a slot of its own (``make
  n20-views``, ``signoff/str_bank_n20.toml``, 20-carrier derivative below),
  for the chip's 80-carrier variant.

Releases 1.1 to 3.3 gave the chip the 1.056 GHz block as the frozen routed
block after the kit update ECO (``str_bank_eco``) and, from release 1.2, a
metal-only fix of it (``str_bank_fix1``, Release 1.2 below). Those scripts
stay in ``eco/`` and run at commit ``3acfc89``, and the figures below that
name runs 026 to 030 are of those blocks. Every configuration is signed off
at SS (0.63 V, 100 C) and FF with 5% OCV on cells and nets, 10% on the SRAMs,
whose only timing view is typical, and clock uncertainty of 28 ps
(``core_clk``) and 40 ps (``dec_clk``) for setup and 8 ps for hold. Timing
through the SRAMs is therefore an estimate. The kit has no antenna rules, so
antennas are not checked, and DRC is clean of every marker beyond those that a
stock block of the kit shows.

Views
-----

``make fix2-views`` writes the views of the 1.056 GHz block that the chip
takes into ``build/fix2/block/views``, and ``make views`` the frozen block's
into ``build/views``. Each timing view is
written in a session with one corner loaded, and from an SDC without the port
driving cells, because a model written with several corners or with the driver
counted into its arcs misstates hold at the chip.

==================================  ==============================================
File                                Contents
==================================  ==============================================
``str_bank.gds``                    layout, merged with the kit's cells
``str_bank.lef``                    abstract
``str_bank.v``                      netlist, without taps and fill
``str_bank_slow.lib``, ``_fast``    timing models at SS and FF, functional mode
``str_bank_slow.spef``, ``_fast``   parasitics (all but the frozen block's with
                                    the kit update's RC rules)
``str_bank_func.sdc``, ``_shift``   constraints of each mode behind the tree
``str_bank_spares.csv``             spare cells (Spare cells below)
``str_bank_spare_groups.csv``       spare groups with their nearest clock and
                                    reset nets
==================================  ==============================================

The timing models are of the functional mode, with ``scan_en`` at 0, and
leave the port's driver to the chip. In the SDC files the port budgets count
from a register's clock pin inside the block (``-reference_pin``), so they
serve only with the flat netlist, which is also how the chip times shift
mode.

Model in context
~~~~~~~~~~~~~~~~

``make context-check`` times a top level with one block (``tests/context``) at
SS and FF, once from the abstract and timing model and once flat from the
netlist and its parasitics, with the block's port budgets on ideal clocks at
the top's ports. The worst slack of each port group must agree within 5 ps.
For an output the difference in slack is the difference in clock-to-output.
For the ECO'd views (``make context-check CONTEXT_VIEWS=build/eco/views``, run
026):

.. include:: context_eco.rst

The frozen views agree as closely (2.0 ps at most, run 026). The top's clocks
are ideal at the block's pins, so input hold and output setup read short by
about the block's insertion delay, and the ``scan_*`` ports carry only their
token functional budget of 100 ps. The table compares model with flat. The
chip balances its tree against the insertion delay (below).

Clocks
------

``core_clk`` (947 ps) and ``dec_clk`` (1,333 ps) enter on the west edge and are
asynchronous, so the chip must not time paths between them. In shift mode both
run at 10 ns from one tester clock. Figures of the ECO'd block from
``make check-clock-tree`` under the kit update's extraction (run 026;
arrivals from the clock port, midway between early and late):

=====================================  ===========  ===========  ===========  ===========
Figure (ps)                            core SS      core FF      dec SS       dec FF
=====================================  ===========  ===========  ===========  ===========
Insertion delay, min to max            334 to 359   206 to 228   128 to 132   72 to 77
Port registers, spread                 10.9         15.3         3.6          5.5
SRAM clock pins, spread                19.0         20.9         0.2          0.2
SRAM lead on their registers           84 to 103    31 to 53     43           27
Worst clock slew                       55.0         34.8         55.8         34.4
=====================================  ===========  ===========  ===========  ===========

Sign-off reads the port registers' mean arrival as 344 ps (``core_clk``) and
129 ps (``dec_clk``) at SS on the ECO'd block (run 026). The chip's tree
must deliver each clock to the block's pin that much earlier than to the
registers at the other end of the block's port paths. The frozen block's
figures are within 6 ps of the ECO'd block's.

Resets and scan
---------------

- Each reset must be held low for at least 4 cycles of its own clock, and at
  power-up both together for at least 8 ``dec_clk`` cycles. Both clocks must
  run during a reset and for 24 ``dec_clk`` cycles after the later one ends.
- Both resets are asynchronous at the pin and reach only their own
  synchronizer, within one core period (947 ps) of the pin.
- ``scan_en`` is 0 in functional mode. In shift mode the tester changes it at
  most 4 ns after the shift clock edge, which the block meets at every scan
  flop and clock gate of both clocks. 16 chains run from ``scan_in[k]`` to
  ``scan_out[k]``, 15 on ``core_clk`` and chain 15 on ``dec_clk``.

Port timing
-----------

The block's budgets count from the mean clock arrival at its registers.

============  =================================  ==================================
Ports         Budget outside the block           Block's side
============  =================================  ==================================
``in_*``      360 ps input delay (core_clk)      registered right at the pins
``out_*``     600 ps in and out (dec_clk)        ``out_valid``, ``out_data`` from flops
``scan_*``    4 ns in and out, shift mode only   chains end on flops near the pins
============  =================================  ==================================

Sign-off drives every port with a ``BUFx2_ASAP7_75t_L`` and loads it with
10 fF. The chip's driver and load must be no weaker and no heavier.

Power
-----

The block has VDD and VSS only. Its grid ends in M9 straps, two under each
bump, and M8 straps every 6 um that carry each rail sideways from its bumps.
The hub chip feeds each copy from its regular bump array, which it places over
the block as follows (x and y from the block's south-west corner):

==========  ==========================  ============  =====
Rail        Columns (x, um)             Rows (y, um)  Bumps
==========  ==========================  ============  =====
VSS         13.08 + 50k, k = 0 to 7     23 and 73     16
VDD         38.08 + 50k, k = 0 to 6     23 and 73     14
==========  ==========================  ============  =====

The columns stand 25 um apart with the rails in turn, and each bump's 16 um pad
lands on the two M9 straps 3 um either side of its centre. The block's M9
straps are laid for exactly this placement, so the chip must keep it.

The static drop limit of 3% per rail is shared between the block and the
chip, since their drops add. We give the block 2.5% and the chip 0.5%:

- The ECO'd block's own drop, fed at the bumps with ideal supplies, is 2.26%
  on VDD (15.8 mV of 0.7 V at the FIFO macro in the south-west corner) and
  1.20% on VSS, at 117.0 mW (run 026; the frozen block's is 2.26% and
  1.19%). The macros draw their stated power, so this is an estimate, and the
  rest of the 2.5% covers it.
- The chip must deliver every bump within 0.5% (3.5 mV) of the supply, with
  the block drawing 116 mW, about 165 mA per rail over 14 or 16 bumps.

Routing
-------

Signals use M1 to M7 inside the block, and the abstract closes M1 to M8 over
the whole block. The M8 straps leave 1 um gaps, so the chip must not route
over the block on M8. On M9 the abstract shows only the block's straps, as its
VDD and VSS pins. The chip may route on M9 between the strap pairs, in the 17
um between x = 17.08 + 25k and 34.08 + 25k um (k = 0 to 13), beside the west
edge up to x = 9.08 um and beside the east edge from x = 367.08 um, but not in
the 4 um slot inside a pair, which lies under a bump's pad.

Spare cells
-----------

The block carries groups of spare cells in its base layers, so that a fault
found late can be fixed by a change of metal and vias alone. Every group holds
the same 18 cells, all LVT and all allowed after the kit update, in three
abutting rows. The spares are part of the views (GDS, LEF, netlist) but no
part of the function, and the block's cell counts leave them out.

=================  =========  =========  =================================================
Cell               A group    The block  Pins until used
=================  =========  =========  =================================================
``INVx2``          2          96         input tied low, output open
``BUFx2``          1          48         input tied low, output open
``NAND2x1``        2          96         inputs tied low, output open
``NOR2x1``         2          96         inputs tied low, output open
``AND2x2``         1          48         inputs tied low, output open
``OR2x2``          1          48         inputs tied low, output open
``AOI21x1``        1          48         inputs tied low, output open
``OAI21x1``        1          48         inputs tied low, output open
``AO22x1``         1          48         inputs tied low, output open
``XOR2x1``         1          48         inputs tied low, output open
``SDFHx1``         2          96         ``D``, ``SI``, ``SE``, ``CLK`` tied low, ``QN`` open
``TIELOx1``        2          96         hold the group's inputs (one the gates, one the flops)
``TIEHIx1``        1          48         output open
All                18         864
=================  =========  =========  =================================================

The 48 groups stand along the centre line of both logic bands from one end of
the core to the other: 14 in the north band 29.2 um apart and 17 in the south
band 23.7 um apart, one more in each of 5 and 8 intervals over control logic,
and two in each of the macro row's end columns (19 north, 25 south and 4 at
the row ends in all, run 025). Every register has two complete groups within 40 um
(Manhattan), the reach at which a new net driven by a spare or a register adds
at most 47 ps at SS after the kit update (``plan.rst``, Spare cells). Instances
are named ``spare_<band><group>_<role>``, for example ``spare_s07_nand2_1``,
and are FIXED.

A metal-only fix:

- disconnects the spare's inputs from the group's tie net and connects them
  to the logic that it mends, and its output to the loads it drives;
- may change the routing layers M1 to M7 and the vias V1 to V7, which hold
  every signal net; M8 and M9 carry only the supply mesh and stay as they are,
  as do all base layers (diffusion, gate and the cell-level contacts);
- taps the logic at a register output or a gate no weaker than the spares,
  and rebuilds weaker gates from spares, so that the reach holds;
- clocks a spare flop from the nearest leaf of its clock without a clock gate
  (or the gated leaf whose enable governs the mended logic), resets it
  through a spare gate on ``D`` from the domain's synchronized reset, and
  joins it to a nearby scan chain, with both new hops timed in shift mode;
- is signed off again as the ECO'd block is, and the spare check then
  confirms that every unused spare is still where it was and still tied.


Spare group table
~~~~~~~~~~~~~~~~~

``make views`` and ``make eco-views`` write two files on the spares from the
routed database, beside the other views. ``str_bank_spares.csv`` has one row
for each spare instance:

===============  ===================================================
Column           Contents
===============  ===================================================
``instance``     instance name, ``spare_<n|s><group>_<role>``
``cell``         cell
``x_um``         origin x (um)
``y_um``         origin y (um)
``orientation``  orientation in its row
``band``         ``north`` or ``south``
``group``        group, ``spare_<n|s><group>``
===============  ===================================================

``str_bank_spare_groups.csv`` has one row for each group, with the clock and
reset nets nearest to it. Each distance is Manhattan, in um, from the group's
centre (the centre of the box around its cells) to the centre of the nearest
pin of the net, and every pin of the net counts.

==============================================  ==============================================
Columns                                         Contents
==============================================  ==============================================
``group``, ``band``                             as in the spare list
``x_um``, ``y_um``                              centre of the group
``core_clk_net``, ``core_clk_um``               nearest ``core_clk`` leaf without a clock gate
``core_clk_gated_net``, ``core_clk_gated_um``   nearest ``core_clk`` leaf behind a clock gate
``core_clk_gate``                               the clock gate of that leaf
``dec_clk_net``, ``dec_clk_um``                 nearest ``dec_clk`` leaf without a clock gate
``core_rst_net``, ``core_rst_um``               nearest net of the ``core_clk`` reset tree
``dec_rst_net``, ``dec_rst_um``                 nearest net of the ``dec_clk`` reset tree
==============================================  ==============================================

- A leaf is a net that drives register clock pins. A leaf without a clock
  gate reaches its clock port through buffers and inverters only, and a gated
  leaf has a clock gate on that path. The two ``dec_clk`` gates in the egress
  are not in the table.
- A domain's reset tree is the output net of the last stage of its reset
  synchronizer (``u_core_reset``, ``u_dec_reset``) and every net reached from
  it through buffers and inverters. The tree contains inverters, so a net can
  carry the reset inverted, and the fix reads the polarity from the net's
  drivers. The scan output that each last stage also drives is left out.
- Names are as the database holds them, with brackets escaped.

The step stops with an error on a database without spares, or without any
net of one of these kinds.

A fix uses the table as follows:

- A spare flop of ``core_clk`` takes ``CLK`` from its group's
  ``core_clk_net``. Where a clock gate's enable governs the mended logic, the
  flop takes a leaf of that gate instead. The table gives the nearest gated
  leaf and its gate, and the leaves of any other gate are found from the
  gate's output net.
- The ``dec_clk`` tree is local to the west end, so a ``dec_clk`` spare flop
  is taken only from a group whose ``dec_clk_um`` is within the 40 um reach.
- The reset leg runs from the nearest net of the domain's reset tree to the
  spare gate in front of ``D``. It is not held to the reach, because reset
  paths have a large setup slack, and is timed on its own after the fix.

The ECO'd block of release 1.1 (run 026, which repeated the trial build of
run 024) gave these largest distances in each band:

==========================  =====  =====
Largest distance (um)       North  South
==========================  =====  =====
``core_clk`` leaf           33.9   8.2
``core_clk`` gated leaf     95.2   47.4
``dec_clk`` leaf            417.8  377.9
``core_clk`` reset tree     47.5   64.9
``dec_clk`` reset tree      422.4  385.0
==========================  =====  =====

Four groups have a ``dec_clk`` leaf within 40 um: ``spare_n01`` (31.4 um),
``spare_s00`` (10.3 um), ``spare_s01`` (8.5 um) and ``spare_s02`` (15.0 um).
In the trial build the paths from the last reset stages had at least 134.6 ps
(``core_clk``) and 493.3 ps (``dec_clk``) of setup slack at SS with the
router's parasitics.

Release 1.2
-----------

Release 1.2 changes one rule of the unique-word search: a threshold of 0
turns it off (``interface.rst``, Unique-word correlator). The threshold is 0
after every core reset, so from release 1.2 the decoder array sees no
unique-word hit from a bank until the hub's controller writes a ``PARAMS``
word with a threshold of 1 to 16. Releases 1.0 and 1.1 marked every symbol
from k = 16 as a hit until then. The controller should write ``PARAMS``
after every core reset.

The change comes as a metal-only fix of release 1.1's ECO'd block. Five spare
gates of group ``spare_n14`` now compute the term in front of the hit
register (``plan.rst``, Threshold fix). For the chip:

- Masks. The base layers are release 1.1's. The mask list
  (``make fix1-check-masks``, ``build/fix1/mask_list.txt``) compares the
  GDS of both releases layer by layer and finds shapes changed on M2, M3,
  M4, V1, V2 and V3 only, so these six masks are made again.
- Views. ``make fix1-views`` writes them into ``build/fix1/views`` under the
  same names. The abstract and both timing models are equal to release 1.1's
  to the byte. The GDS, the netlist and the parasitics carry the fix, and the
  spare list has a ``state`` column that marks the five used spares.
- Port timing. The timing model in context gives every port group the same
  worst slack as release 1.1's, at SS and FF, to 0.01 ps, and the model and
  the flat netlist still agree within 2.0 ps.
- Spares. 859 spares are still free, in 47 complete groups, and every
  register keeps two complete groups within the 40 um reach.

1.2 GHz grade (release 2.0)
---------------------------

The chip's variant with a 2.4 GS/s channelizer takes the 1.2 GHz grade, a
new implementation of ``str_bank_fix2``'s function with ``core_clk`` at 833 ps,
built on the kit as updated (``make grade-views``,
``signoff/str_bank_1200.toml``). Its views are in ``build/grade_1200/views``,
with the same files as the table under Views. It fills the same slot: the
die, the pins (side, order, position, layer and size), the 20 macros, the
power grid's M8 and M9 with the M9 straps under the same bumps, and the
routing rules above the block are those of the 1.056 GHz grade. The ports,
formats and protocol are the same (``interface.rst``). What differs for the
chip:

==========================  ===============================  ===============================
Item                        1.056 GHz block (release 1.2)    1.2 GHz grade
==========================  ===============================  ===============================
``core_clk`` period         947 ps                           833 ps
Reset and crossing bound    one core period, 947 ps          one core period, 833 ps
Decoder's acceptance        70.4% of ``dec_clk`` cycles      80% of ``dec_clk`` cycles
Port registers' mean        344 ps ``core_clk``, 129 ps      349 ps ``core_clk``, 132 ps
arrival at SS               ``dec_clk`` (run 026)            ``dec_clk`` (run 051)
``core_clk`` insertion, SS  334 to 359 ps                    341 to 361 ps
SRAM lead, ``core_clk`` SS  84 to 103 ps                     92 to 110 ps
Power on the workload, TT   117.0 mW                         132.6 mW, 112.8 mW of it macros
Static drop, VDD and VSS    2.26% and 1.20%                  1.74% and 1.17%
Spare groups, reach         48, 40 um                        65, 35 um
Current per rail            about 165 mA                     about 189 mA
SLVT share                  0.91%                            2.43%
==========================  ===============================  ===============================

The grade's figures are from its whole sign-off (run 051) and ``make
grade-checks`` on the same build. Power and drop rest on the stated SRAM
power, scaled by 1200/1056 (2.28, 1.14 and 1.37 mW), and on the typical-only
SRAM views, so they are estimates.

- Drop. The block keeps its 2.5% share of the 3% a rail. The grade adds
  VDD straps on M6 over the south band, inside the block, and its sign-off
  holds the drop to 2.0% with a goal, 0.5% under the share, because the
  SRAM power is stated. The chip must deliver every bump
  within 0.5% (3.5 mV) of the supply at the grade's current, about 189 mA a
  rail over 14 or 16 bumps, 14% more than for the 1.056 GHz block.
- Decoder. The bank sends 600 M records/s on average with a fully booked
  plan, so the decoder array must accept at least 80% of ``dec_clk``
  cycles at 750 MHz, against 70.4% for the 1.056 GHz block.
- Clocks. The chip's tree delivers ``core_clk`` to the block's pin about 349
  ps at SS ahead of the registers at the other end of its port paths, 5 ps
  more than for release 1.2's 1.056 GHz block, and ``dec_clk`` 132 ps
  ahead, 3 ps more; the grade's ``dec_clk`` insertion at SS is 132 to 133
  ps. Clock slew is at most 56 ps at SS on both clocks.
- Spare cells. The grade lays its groups by the same rule at its own
  reach, 35 um, at which a fix adds at most 83 ps (10% of 833 ps) to its
  path. Every register has two complete groups within 33 um. The groups
  stand where the rule puts them on the grade's own placement, so the grade
  ships its own spare list and group table.

The timing model agrees with the flat block within 1.9 ps on every port
group at SS and FF (``make grade-check-context``, run 051, on a top timed
at 833 ps):

.. include:: context_1200.rst

20-carrier derivative (release 3.0)
-----------------------------------

The chip's 80-carrier variant takes the 20-carrier derivative,
``str_bank_n20``: ``str_bank_fix2``'s function at 20 carriers, built from
synthesis on the kit as updated (``make n20-views``,
``signoff/str_bank_n20.toml``). Its views are in ``build/n20/views``, named
after its top (``str_bank_n20.gds``, ``.lef``, ``.v``, ``_slow.lib`` and so
on, as in the table under Views). The ports, formats, configuration
packets and clocks are the 1.056 GHz block's (``interface.rst``), and the
carrier tag now names carriers 0 to 19. What differs for the chip:

==========================  ===============================  ===============================
Item                        1.056 GHz block (release 1.2)    20-carrier derivative
==========================  ===============================  ===============================
Carriers, rate each         16, 33 Msym/s                    20, 26.4 Msym/s
Plan lead (2N beats)        32 counted beats                 40 counted beats
Die                         384.48 by 96.12 um               426.60 by 106.65 um
Macros                      20                               24 (20 window buffers)
Signal pins                 release 1.0's frame              release 1.0's sides and order,
                                                             north and south scaled by 1.110,
                                                             west kept in the bands
Scan chains                 15 of about 650 flops and one    15 of 808 to 823 flops and one
                            of 170 (``dec_clk``)             of 170 (``dec_clk``)
Port registers' mean        344 ps ``core_clk``, 129 ps      360 ps ``core_clk``, 188 ps
arrival at SS               ``dec_clk`` (run 026)            ``dec_clk`` (own check, run 051)
``core_clk`` insertion, SS  334 to 359 ps                    351 to 373 ps
Power on the workload, TT   117.0 mW                         138.9 mW, 119.8 mW of it macros
Static drop, VDD and VSS    2.26% and 1.20%                  1.70% and 1.31%
Current per rail            about 165 mA                     about 198 mA
Spare groups, reach         48, 40 um                        56, 40 um
SLVT share                  0.91%                            1.10%
==========================  ===============================  ===============================

Power and drop rest on the stated SRAM power (2.0, 1.0 and 1.2 mW, 44.4 mW
in all) and on the typical-only SRAM views, so they are estimates. The power
is sign-off's at TT on the derivative's own workload at 20 carriers.

- Slot. The derivative does not fit the 16-carrier slot: one row of ten
  window pairs and the plan pair is 424.26 um long with its halos, so the
  die is 42 um wider and 10.5 um taller. The chip keeps the bank's
  arrangement, with the channelizer on the north edge, the decoders on the
  south edge and clocks, resets and scan on the west edge.
- Pins. The north and south pins keep release 1.0's order along their edge
  at 1.110 times its distance from the core's west end. The west pins keep
  their order and their distance from the nearer band edge. Those that sat
  at the macro row's height in release 1.0 (``dec_rst_n``, ``dec_clk``,
  ``scan_in[10]``, ``scan_out[15]``) move to the band edges, because the row
  now reaches the west edge. The abstract gives every position.
- Bumps. The chip's bump array lands on the new die as on the 16-carrier
  slot: columns 25 um apart from a VSS column 13.08 um from the west edge,
  17 columns (9 VSS, 8 VDD) inside the die, and two rows 50 um apart centred
  on the die's height, at y = 28.33 and 78.33 um. The block's M9 straps are
  laid for it (``scripts/bump_points.py`` writes the feed points that
  sign-off uses).
- Drop. The block keeps its 2.5% share, held by a sign-off goal, and adds
  the grade's VDD straps on M6 over the south band. The chip must deliver
  every bump within 0.5% (3.5 mV) at the derivative's current.
- Decoder. The output rate is 0.5 symbols a core cycle, as for the 1.056
  GHz block, so the decoder must accept 70.4% of ``dec_clk`` cycles.
- Clocks. The chip's tree delivers each clock to the block's pin that much
  earlier than to the registers at the other end of the port paths.
- Spare cells. The groups follow release 1.1's rule at 947 ps, with no
  macro-row end columns (the row reaches the core's ends) and one group in
  the gap between the FIFO macros. Every register has two complete groups
  within 39.1 um. The derivative ships its own spare list and group table.

The timing model agrees with the flat block within 3.0 ps on every port
group at SS and FF (``make n20-check-context``, run 051, on a top timed at
947 ps):

.. include:: context_n20.rst

1.056 GHz block (release 4.1)
-----------------------------

The chip's 64-carrier hub takes ``str_bank_fix2``: release 1.2's function
with the missing-beat rule (``interface.rst``, Missing beats and Frame plan),
built from synthesis at 947 ps on the kit as updated by the grade's flow
(``make fix2-views``, ``signoff/str_bank_fix2.toml``). Its views are in
``build/fix2/block/views``, with the same files and names as the table under
Views. It fills the frozen block's slot: the die, the pins (side, order,
position, layer and size), the 20 macros, the M8 and M9 grid with the M9
straps under the same bumps, and the routing rules above the block are
release 1.0's, which ``check-frame`` and the macro check hold. The ports, formats, clocks and
protocol are unchanged. Every mask is new. What differs for the chip from
release 1.2's views:

==========================  ===============================  ===============================
Item                        1.056 GHz block (release 1.2)    ``str_bank_fix2``
==========================  ===============================  ===============================
Missing beats, entries      held a carrier's later bursts    the rule of ``interface.rst``
without estimate 0
Port registers' mean        344 ps ``core_clk``, 129 ps      347 ps ``core_clk``, 129 ps
arrival at SS               ``dec_clk`` (run 026)            ``dec_clk`` (run 051)
``core_clk`` insertion, SS  334 to 359 ps                    335 to 362 ps
SRAM lead, ``core_clk`` SS  84 to 103 ps                     85 to 109 ps
Power on the workload, TT   117.0 mW                         117.2 mW, 99.9 mW of it macros
Static drop, VDD and VSS    2.26% and 1.20%                  1.70% and 1.08%
Spare groups, reach         48, 40 um                        62, 35 um
SLVT share                  0.91%                            1.30%
Masks                       release 1.1's base layers        every layer new
==========================  ===============================  ===============================

The figures are from the block's whole sign-off and ``make fix2-checks``
(run 051). Power and drop rest on the stated SRAM power (2.0, 1.0 and 1.2
mW) and on the typical-only SRAM views, so they are estimates.

- Clocks. The chip's tree delivers ``core_clk`` to the block's pin about
  347 ps at SS ahead of the registers at the other end of its port paths, 3
  ps more than for release 1.2's block, and ``dec_clk`` 129 ps ahead, as
  for that block. Clock slew is at most 61 ps at SS on both clocks.
- Drop. The block keeps its 2.5% share of the 3% a rail, with the grade's
  VDD straps on M6 over the south band, and its sign-off holds the drop to
  2.0% with a goal. The chip's 0.5% share and current are as for release
  1.2's block.
- Spare cells. The groups are the grade's, laid for its 35 um reach, so a
  fix adds less than the 47 ps that the 40 um reach allows at 947 ps. Every
  register has two complete groups within 34 um. The block ships its own
  spare list and group table, and release 1.2's spare state does not carry
  over.

The timing model agrees with the flat block within 2.0 ps on every
port group at SS and FF (``make fix2-checks``, run 051, on a top timed at
947 ps):

.. include:: context_fix2.rst

Release 4.1
-----------

Release 4.1 (run 052) gives every configuration that the chip takes the
missing-beat rule and the rule for entries whose estimate 0 cannot come,
P = 0 or any B below P. Each is laid out anew in its slot, with the same
frame, pins and macro placement as in release 4.0, so every mask is new
again.

==========================  ===============================  ==========================================
Configuration               Views the chip takes             Masks
==========================  ===============================  ==========================================
``str_bank_fix2``,          ``build/fix2/block/views``,      every layer of
1.056 GHz, 16 carriers      release 4.1                      ``build/fix2/block/views/str_bank.gds``, new
``str_bank_1200``,          ``build/grade_1200/views``,      every layer of
1.2 GHz grade               release 4.1                      ``build/grade_1200/views/str_bank.gds``, new
``str_bank_n20``,           ``build/n20/views``, release     every layer of
20 carriers                 4.1                              ``build/n20/views/str_bank_n20.gds``, new
==========================  ===============================  ==========================================

Each views folder holds the files of the Views table above, named after
its top. The chip's 64-carrier hub takes four copies of ``str_bank_fix2``,
its 2.4 GS/s variant four of ``str_bank_1200``, and its 80-carrier variant
four of ``str_bank_n20``.
