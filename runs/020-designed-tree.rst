020: the designed clock tree against the stock tree
===================================================

Until run 015 the block used the flow's stock tree: the tree builder from the
clock port with its default cells, clustering and rules, and the 20 SRAM clock
pins as ordinary sinks. Runs 017 to 020 replaced it with the tree of
``flow/clock_tree.tcl`` and ``flow/sram_clock.tcl`` (``plan.rst``, Clock tree)
and brought ``scan_en`` into shift-mode timing.

Stock tree (run 017)
--------------------

``make check-clock-tree`` on run 015's routed block gave, at SS: ``core_clk``
293 to 319 ps of insertion delay, input registers within 10.0 ps, and the SRAM
clock pins only 6 to 42 ps ahead of their registers (1 to 24 ps at FF), with
the window buffer of carrier 0 the latest. Hold repair had put delay cells
before 112 SRAM input pins.

Trials on run 015's placement (runs 018 and 019)
------------------------------------------------

- Building the tree only from the trunk's end net (``-clk_nets``) left every
  net behind a clock gate without a tree: 16 gated nets of 165 flops each, a
  clock slew of 230 ps at a register. Without that option the tree builder
  keeps the trunk, which is ``dont_touch``, builds from its end and balances
  the gated branches too (15 ps of skew in its own estimate).
- A first SRAM tree with a BUFx6f for every two pins and a feed from the
  trunk's end came out later than the registers, because each SRAM clock pin
  loads 25 fF. The final tree has a feed of its own from the pin, BUFx12f at
  each pair of pins and four levels in all.
- Sign-off's timing on two trials (run 019) failed:

  ::

      fail SS: 19 of 53010 loaded nets have no or partial parasitics (unrouted or open?): core_clk_trunk_0, ...
      fail hold/shift/SS: -0.092273 ns (at least 0), scan_en to u_farrow.out_valid$_DFF_P_/SE; 134 of 31158 endpoints miss

  The 19 nets were the ones that the scripts created with the same names as
  their buffers, which the parasitics file gives back unannotated; the
  buffers now have names of their own. ``scan_en``'s budget was first
  referred to both clocks, and from ``dec_clk``'s short tree it reached the
  ``core_clk`` flops 92 ps before their hold. It is now referred to
  ``core_clk`` alone, and the flow repairs its hold against that clock.

Rebuild (run 020)
-----------------

The whole flow ran from an empty build folder on RTL commit ``f03d608`` (the
change that the directed run ``dense_walk`` called for) in 3.1 minutes on 8
cores, and the whole sign-off followed:

::

    SIGNOFF FAIL str_bank (not signed off): 26 passed; failed: crossings, routing, record
    fail unlisted/shift: 2 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_core_reset.stage1 (core_clk), ...
    fail rules/Lef58EolKeepOut/M2: 3 in .../routing/violations.txt: _34803_ and inst:u_cordic.y[2][21]$_DFF_P_ at 373.627 31.158 um, ...

- With ``scan_en`` no longer held by case analysis in shift mode, sign-off
  searches that mode's crossings too and found the reset ports unlisted
  there. Both configurations now list them for ``shift`` with their reason.
- The router had left three M2 line ends next to a CORDIC flop's own metal.
  Its own stricter check finds the same spot (``drt::check_drc`` reports it
  as 2 violations), so the flow now runs that check over the block after
  detailed routing, and the router's finish step repairs what it finds. The
  ECO does the same after its route. On this block it took 7 s and left
  none.
- The record failed because the figures moved with the new RTL and tree
  (52,320 timed endpoints against 42,620, now that ``scan_en`` is timed).
  Run 021 writes the new record.

Before and after
----------------

======================================  ================  ================
Figure                                  Stock (run 015)   Designed (020)
======================================  ================  ================
``core_clk`` insertion at SS (ps)       293 to 319        319 to 353
``core_clk`` insertion at FF (ps)       181 to 201        197 to 224
Input registers, spread at SS (ps)      10.0              21.0
SRAM lead at SS (ps)                    6 to 42           84 to 100
SRAM lead at FF (ps)                    1 to 24           32 to 53
Worst clock slew at SS (ps)             41.2              54.9
Delay cells before SRAM inputs          112               48
Hold delay cells on scan inputs         2,792             2,925
Setup slack, sign-off (ps)              +58.7 (run 013)   +75.2
Hold slack, sign-off (ps)               +6.2 (run 013)    +5.1
Sign-off clock slew at TT (ps)          27.7              23.4
======================================  ================  ================

The trunk adds about 30 ps of insertion delay at SS, so that every register
sees the same trunk. The scan inputs got 133 more hold delay cells. We take it
that the smaller leaf clusters put more scan hops between leaves, but did
not measure it. The input registers' spread grew but stays
well inside sign-off's 47 ps (18.7 ps there). The SRAM lead now meets most
macro input holds without delay cells, as planned. The setup figure moved
because the worst path changed with the RTL: it now runs from the
configuration word register to the plan memories' enable, a path that the
RTL change made combinational and that the early SRAM clock shortens.

What was not run: the trials 018 and 019 had only sign-off's timing group,
and the stock tree's figures come from our own clock check on run 015's
routed block, not from a new layout.
