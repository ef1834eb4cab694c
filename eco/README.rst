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

==============================  ==============================================
Make target                     Result
==============================  ==============================================
``eco``                         ``build/eco/str_bank_eco.{odb,def,v,gds}``
``eco-views``                   ``build/eco/views``: LEF, GDS, netlist,
                                Liberty and SPEF at the slow and fast corners
``eco-signoff``                 whole sign-off with
                                ``signoff/str_bank_eco.toml``, then the
                                banned cell and SLVT checks
``eco-check-banned``            ``FIGURE banned_instances``, at most 0
``eco-check-banned-bad``        the banned cell check on its bad inputs
==============================  ==============================================

The targets are a make include of the top-level Makefile, and ``make
signoff`` ends with ``eco-signoff``.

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
=================================  ==============  ==============

The ECO changed 10,154 cells: the 8,788 swaps, 937 hold buffers and 442
resized cells, some of them swapped ones. Replacing the HB cells took delay
off hold paths, so hold repair added the buffers. No unchanged cell moved,
and 19,537 nets were routed again. The frozen check keeps outline, pins, pin
order, ports, logic and the clock tree. The runs are recorded in
``runs/eco-001-kit-update.rst`` and the following records.
