Integration notes
=================

The hub chip places four copies of ``str_bank``, one per channelizer group.
Each copy sits between its channelizer (north) and its burst decoder array
(south). These notes give what the chip needs from and owes to each copy. The
ports and their protocol are in ``interface.rst``.

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/views``. Each timing view is written in a session with one corner
loaded and from an SDC without the port driving cells, because a model written
with several corners or with the driver counted into its arcs misstates hold
at the chip.

==================================  ==============================================
File                                Contents
==================================  ==============================================
``str_bank.gds``                    layout, merged with the kit's cells
``str_bank.lef``                    abstract
``str_bank.v``                      netlist, without taps and fill
``str_bank_slow.lib``, ``_fast``    timing models at SS and FF
``str_bank_slow.spef``, ``_fast``   parasitics (the kit has one set of RC rules)
``str_bank_func.sdc``, ``_shift``   constraints of each mode behind the tree
==================================  ==============================================

In the SDC files the port budgets count from a register's clock pin inside the
block (``-reference_pin``), so they serve only with the flat netlist.

Clocks and resets
-----------------

- ``core_clk`` (947 ps) and ``dec_clk`` (1,333 ps) enter on the west edge. The
  two are asynchronous, and the chip must not time paths between them.
- Both clocks must run during a reset of either domain and for 16 ``dec_clk``
  cycles after it. Each reset must be held low for at least 4 cycles of its own
  clock.
- ``scan_en`` is static in functional mode (0). In shift mode both clocks run at
  10 ns.

Port timing
-----------

The block's budgets count from the mean clock arrival at its port registers.

============  =================================  ==================================
Ports         Budget outside the block           Block's side
============  =================================  ==================================
``in_*``      360 ps input delay (core_clk)      registered right at the pins
``out_*``     600 ps in and out (dec_clk)        ``out_valid``, ``out_data`` from flops
``scan_*``    4 ns in and out, shift mode only   chains end on flops near the pins
============  =================================  ==================================

Every port is characterized with a ``BUFx2_ASAP7_75t_L`` driver and a 10 fF
load.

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

- The block's own drop, fed at the bumps with ideal supplies, is 2.23% on VDD
  (15.6 mV at the FIFO macro in the south-west corner) and 1.08% on VSS, at
  115.8 mW (runs/012-m8-straps.rst). The macros draw their stated power, so
  this is an estimate, and the rest of the 2.5% covers it.
- The chip must deliver every bump within 0.5% (3.5 mV) of the supply, with
  the block drawing 116 mW, about 165 mA per rail over 14 or 16 bumps.

Routing
-------

Signals use M1 to M7 inside the block. M8 and M9 carry power only. The M8
straps leave 1 um gaps, so the chip must not route over the block on M8. On M9
it may route between the strap pairs, which leave about 17 um free at every
25 um.
