Kit update ECO
==============

The kit update that followed the frozen sign-off bans every inverter and
buffer below x2 drive in the L, R and SL flavours, and the half and full
adders. It also raises unit wire capacitance by 10% on M1 to M3 and by 6% on
M4 to M7. We absorb it as an ECO on the frozen routed block (RTL commit
f03d608). Outline, pins and macro placement stay as they are, and the frozen
block and its sign-off remain the baseline. The frozen block's clock tree is
built only from cells that the kit update allows (its flow reads the same
``banned_cells.txt``), so the ECO never touches the tree.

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
   global route and run the detailed router, then the flow's route finish
   step (``tools/route_finish.tcl``), which checks the block and repairs what
   the router left.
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
                            and SPEF at the slow and fast corners, and the
                            SDC of each mode
``eco-signoff``             whole sign-off with
                            ``signoff/str_bank_eco.toml`` under the release
                            bars, then every own check below, the clock tree
                            check with the scaled rules and the context check
                            of the views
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
the frozen block under those rules before any change, as the ECO script's
own extraction reads it; the other column is the whole sign-off of the ECO'd
block (run eco-003, on the frozen block of run 021).

===================================  ==============  ==============
Figure                               Frozen block    After the ECO
===================================  ==============  ==============
Banned instances                     9,031           0
Setup slack, SS                      +51.7 ps        +62.9 ps
Hold slack, FF                       +5.6 ps         +8.6 ps
Placed cells (taps and fill aside)   52,043          52,993
VDD drop                             2.26%           2.26%
Router markers                       0               0
Frozen table (sign-off)              reference       6 of 6 unchanged
Macros changed                       reference       0
===================================  ==============  ==============

The ECO swapped 9,031 banned instances and added 950 hold buffers, and
resized cells where repair asked for it. Replacing the HB cells took delay off
hold paths, which is why hold repair added buffers. No unchanged cell moved,
and the nets on changed cells were routed again; the route finish step then
found nothing to mend. The frozen table of the sign-off found outline, pins,
pin order, ports, logic and the clock tree unchanged, so the ECO touched no
clock cell. The runs are recorded in ``runs/eco-001-kit-update.rst`` and the
following records.

Threshold fix (release 1.2)
---------------------------

Release 1.2 makes a unique-word threshold of 0 turn the search off
(``doc/interface.rst``). Release 1.1's base layers are released, so the
change reaches the ECO'd block as a metal-only fix that rewires spare gates
(``doc/plan.rst``, Threshold fix). The frozen sources stay as they are:

* ``fix1.patch`` changes a copy of the RTL, model, bench and design file.
  ``fix1_source.mk`` builds the copy in ``build/fix1/src`` whenever an
  input's content changes, regenerates every case there with the patched
  model, and fails unless each equals the committed one but for the hits
  that the new rule takes away (``fix1_copy.py``).
* ``fix1.tcl`` runs on release 1.1's ECO'd routed database at 4 threads. It
  finds the hit register, its driver and the five threshold registers by
  their RTL names, reads the threshold registers' polarity from their reset
  value, takes the nearest complete spare group from the views' group table,
  moves five spare gates' inputs off the group's tie net onto the design's
  nets, and routes only the nets whose pins changed, incrementally, on M2 to
  M7. It stops if the hit path's setup slack at SS is negative at global
  route or after routing, and if any cell changed. It prints what it found
  and writes ``used_spares.txt`` with the database, DEF and netlist.

==========================  ==================================================
Make target                 Result
==========================  ==================================================
``fix1-source``             the changed copy in ``build/fix1/src``
``fix1-synth``              the copy's synthesized netlist, the reference for
                            equivalence
``fix1``                    ``build/fix1/str_bank_fix1.{odb,def,v,gds}``
``fix1-views``              the fixed block's views in ``build/fix1/views``,
                            the spare list marking the used spares
``fix1-checks``             the own checks of the fixed block (below)
``fix1-signoff``            whole sign-off with ``signoff/str_bank_fix1.toml``,
                            then ``fix1-checks``
``fix1-stage-bad-input``    the stage must stop when no group is within reach
==========================  ==================================================

The sign-off configuration keeps the ECO'd block's limits, corners, modes,
macros, crossings, scan, faults and power. Its frozen table compares the
fixed DEF with release 1.1's ECO'd DEF and keeps the base layers, outline,
pins, pin order, ports and clock tree, and its goals hold cells added,
removed, resized and moved at 0 and rerouted nets at the 12 whose pins the
fix changes. ``fix1-checks`` runs banned cells, SLVT share, the frame and
macros against release 1.0, the spare check with the fix's used spares, scan
shift, the four-state runs (the copy's RTL, the fixed netlist and shift),
latency on the copy's RTL, the clock tree with the kit update's rules, the
timing model in context, the mask list against release 1.1's ECO'd GDS, and
the directed threshold case on the fixed netlist. It also compares the fixed
block's abstract, its slow and fast timing models and its two mode SDCs with
release 1.1's ECO'd block's, byte for byte (``fix1-check-views``), and fails
when one of them differs or is missing, because a fix in metal alone must not
change what the chip reads. ``fix1-check-views-bad-input`` must see that
comparison fail on a copy of the views with one byte changed and one view
removed.

Missing-beat fix
----------------

``doc/interface.rst`` (Missing beats) specifies the outcome of a carrier that
misses its second beat in a round, and of an entry whose estimate 0 cannot
come (Frame plan). The scheduler gives it (``doc/plan.rst``, Missing second
beat). ``fix2.patch`` carries
the change as a patch on release 1.2's copy, and ``fix2_source.mk`` applies
it to a copy of ``build/fix1/src`` in ``build/fix2/src`` whenever the
content of release 1.2's copy, the patch or a new case changes. The copy's
generator writes the new cases again, and each must equal the committed
one. Sign-off takes twelve bench runs, and release 1.2's copy has twelve, so
the ten new cases join six of them (``FIX2_JOIN``).

==========================  ==================================================
Make target                 Result
==========================  ==================================================
``fix2-source``             the copy in ``build/fix2/src``
``fix2-cases``              the new cases at 16 carriers, by the copy's
                            generator
``fix2-bench``              the copy's twelve bench runs on its RTL
==========================  ==================================================

The 1.056 GHz block that the chip takes (``str_bank_fix2``), the 1.2 GHz
grade and the 20-carrier derivative are built from this copy. The change
needs 33 flops a carrier beside the context registers, against 56 spare
flops within reach in release 1.2's routed block, so it cannot be made in
metal. ``str_bank_fix2`` is instead a new layout at 947 ps on the kit as
updated, in the frozen block's slot (``flow/fix2.mk``, ``make fix2-views``,
``signoff/str_bank_fix2.toml``).

The kit update ECO and the metal-only threshold fix above are no longer
built by ``make signoff`` or CI. Their scripts stay here, and ``make
signoff`` at commit ``3acfc89`` (release 3.3) builds and signs them off.
