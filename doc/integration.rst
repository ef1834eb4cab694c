Integration notes
=================

The hub chip places four copies of ``str_bank``, one per channelizer group.
Each copy sits between its channelizer (north) and its burst decoder array
(south). These notes give what the chip needs from and owes to each copy. The
ports and their protocol are in ``interface.rst``.

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/views``: GDS, LEF abstract, Liberty timing models at the slow and fast
corners, the netlist, SPEF at both corners and the SDC of each mode. Each timing
view is written in a session with one corner loaded and from an SDC without the
port driving cells, because a model written with several corners or with the
driver counted into its arcs misstates hold at the chip.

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

The block has VDD and VSS only. Its grid ends in M8 and M9 straps, which the
chip's bumps or its own M9 mesh feed. The static drop limit of 3% per rail is
shared between the block and the chip. The block's own drop, fed at the bump
points given in ``signoff/str_bank.toml``, is recorded in the README; the chip
keeps the rest.

Routing
-------

Signals use M1 to M7 inside the block. M8 and M9 carry power only. The chip may
route over the block on M8 and above only where its own grid leaves room.
