Kit update ECO
==============

The kit update that followed the frozen sign-off bans every inverter and
buffer below x2 drive in the L, R and SL flavours, and the half and full
adders. It also raises unit wire capacitance by 10% on M1 to M3 and by 6% on
M4 to M7. We absorb it as an ECO on the frozen routed block (RTL commit
52a2575). Outline, pins and macro placement stay as they are, and the frozen
block and its sign-off remain the baseline.

Derived kit data
----------------

``kit_update.py`` reads the installed kit at build time and writes into
``build/eco/kit``:

* ``banned_cells.txt``, from the Liberty files of the three flavours. A cell
  is an inverter or buffer if it has one input and one output whose function
  is that input or its complement. Its drive is read from the name (``xp33``
  is 0.33). A cell is an adder if it has two outputs that compute the parity
  and the carry of its inputs, or their complements.
* ``swaps.tcl``, which maps each banned cell to the smallest allowed cell of
  the same function, flavour and pins.
* ``rcx_patterns.rules`` and ``setRC.tcl``, copies of the platform's
  extraction rules and layer values with the capacitance scaled. Coupling and
  fringe capacitance are scaled in the rules, resistance is not. The
  platform's single ``set_wire_rc`` values get the larger factor, 1.10.

=====================================  ================  =====================
Banned cell (each flavour)             Function          Replacement
=====================================  ================  =====================
``INVxp33``, ``INVxp67``, ``INVx1``    inverter          ``INVx2``
``HB1xp67`` to ``HB4xp67``             buffer            ``BUFx2``
``HAxp5``                              half adder        none
``FAx1``                               full adder        none
=====================================  ================  =====================

The flow already kept the adders out of synthesis, so no adder has to be
replaced. The ECO stops with an error if one is found.

ECO steps
---------

``eco.tcl`` runs in the place-and-route tool at 4 threads, on a copy of the
frozen database in ``build/eco/frozen``:

#. Read both corners and the functional SDC behind the tree, and extract the
   routed block with the scaled rules.
#. Bar the banned cells, remove the fill and open an incremental global
   route.
#. Swap every banned instance in place to its replacement.
#. Repair slew, capacitance, setup (20 ps margin) and hold (5 ps margin, as
   in the frozen flow). Logic cones are not rebuilt and unchanged cells do
   not move.
#. Lock every unchanged cell and legalize the changed and new ones.
#. Destroy the wires of every net on a changed cell, close the incremental
   global route and run the detailed router.
#. Place the fill again, connect the supplies, extract with the scaled rules
   and write the database, DEF and netlist.

``eco.mk`` then merges the GDS with KLayout as the flow does, and writes the
abstract, netlist and timing models with the flow's view script and the
scaled rules.

==========================  ==================================================
Make target                 Result
==========================  ==================================================
``eco``                     ``build/eco/str_bank_eco.{odb,def,v,gds}``
``eco-views``               ``build/eco/views``: LEF, GDS, netlist, Liberty
                            and SPEF at the slow and fast corners
``eco-signoff``             whole sign-off with
                            ``signoff/str_bank_eco.toml``, then every own
                            check below
``eco-check-banned``        ``FIGURE banned_instances``, at most 0
``eco-check-macros``        ``FIGURE macros_changed``, at most 0
``eco-check-scan``          scan shift through the 16 chains of the ECO
                            netlist, in ``build/eco/scan``
``eco-check-xprop``         four-state netlist and shift runs on the ECO
                            netlist, in ``build/eco/xprop``
``eco-check-bad-inputs``    ``eco-check-banned-bad`` and
                            ``eco-check-macros-bad``, the banned cell and
                            macro checks on their bad inputs
==========================  ==================================================

The targets are a make include of the top-level Makefile, and ``make
signoff`` ends with ``eco-signoff``.

Own checks
----------

The frozen table of the sign-off keeps outline, pins, pin order, ports,
logic and the clock tree, but not the macros. ``eco-signoff`` therefore runs
these checks of our own after the whole sign-off run. Each one runs whatever
the others give, and any failure fails the target.

* Banned cells: instances in the ECO DEF of any cell in
  ``banned_cells.txt``.
* SLVT share of the ECO DEF, as for the frozen block.
* Macro placement: ``scripts/check_macros.py`` compares every macro of the
  ECO DEF with the frozen DEF (``build/eco/frozen/str_bank_final.def``). A
  component is a macro if its master matches ``fakeram*`` or
  ``fakeregfile*``, or is of class BLOCK in the LEF files. Each macro must
  keep its origin, orientation and placement status, and none may be
  added. ``macros_changed`` counts the macros that differ.
* Scan shift and the four-state netlist and shift runs, as in
  ``tests/README.rst``, on the ECO netlist. The ECO's hold buffers sit on
  scan hops too, so the chains are traced again. The four-state RTL run is
  not repeated, because the ECO leaves the RTL as it is. The results go to
  ``build/eco/scan`` and ``build/eco/xprop``, so the frozen block's results
  in ``build/checks`` are kept.

The macro check fails on the copies of a 20-macro reference in
``tests/cases/check_macros``, each with one macro moved, turned, left PLACED,
missing or added, and on a reference that does not exist. The reference
carries the floorplan's macro names and places. ``good.def`` lists the same
macros in another order, with one buffer resized and moved and one added,
and the check must pass on it.

Results
-------

Sign-off extracts every corner with the scaled rules. The frozen column is
the frozen block under those rules, before any change.

=================================  ==============  ==============
Figure                             Frozen block    After the ECO
=================================  ==============  ==============
Banned instances                   8,788           0
Setup slack, SS                    +53.6 ps        +48.2 ps
Hold slack, FF                     +6.2 ps         +9.8 ps
Cells (taps and fill aside)        51,077          51,994
VDD drop                           2.23%           2.23%
Router markers                     0               0
Macros changed                     reference       0
Scan flops shifted, 16 chains      9,852           9,852
Four-state netlist and shift runs  pass            pass
=================================  ==============  ==============

The ECO changed 10,154 cells: the 8,788 swaps, 937 hold buffers and 442
resized cells, some of them swapped ones. Replacing the HB cells took delay
off hold paths, so hold repair added the buffers. No unchanged cell moved,
and 19,537 nets were routed again. The runs are recorded in
``runs/eco-001-kit-update.rst`` and the following records.

The own checks were run by hand on the ECO files of that run, without a
whole sign-off run. All 20 macros keep their origin, orientation and FIXED
status. The chains traced in the ECO netlist have the same lengths and
inversions as in the frozen block (170 to 654 flops), and a pattern shifts
through every one of them without error. The hold buffers on scan hops did
not break a chain. The frozen figures of the scan and four-state rows come
from the frozen block's own checks on its placed and synthesized netlists.
The scan shift was also run once on a netlist written from the frozen
routed DEF, with the same result.
