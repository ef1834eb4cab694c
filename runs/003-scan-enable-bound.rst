003: bounding scan_en in the flow
=================================

In the layout flow ``scan_en`` is left free, so that shift paths between
flops also get hold repair, while sign-off holds it at 0 in ``func`` and at 1
in ``shift``. Without any delay its 9,853 SE pins and 98 clock-gate test
enables were listed as unconstrained endpoints by ``check_setup``, which the
flow check rejects.

Three constraints were tried.

==================================  ===========  ============  ===========
scan_en constraint                  Setup WNS    Setup TNS     Hold WNS
==================================  ===========  ============  ===========
input delay 0 on core_clk           -482.4 ps    -3,475 ns     -22.8 ps
ten-cycle multicycle on both clocks +4.3 ps      0             -3,451 ps
max delay of ten core periods       +50.2 ps     0             -12.8 ps
==================================  ===========  ============  ===========

- A clocked delay of 0 asks the whole buffer tree of ``scan_en``, across the
  380 um core, to settle within one cycle. Every SE pin missed, the worst at
  a clock gate's SE pin.
- A multicycle with a second clock on the same port (``-add_delay`` for
  ``dec_clk``) timed ``core_clk`` launches against ``dec_clk`` flops, and the
  hold check of a ten-cycle multicycle between two unrelated periods asked
  for 3.4 ns.
- An unclocked input with ``set_max_delay`` of 9,470 ps and no hold check, as
  for the resets, says what is meant: the signal is static while the clocks
  run at speed. It applies only outside sign-off (``SIGNOFF_MODE`` unset), so
  synthesis and layout see it and sign-off does not.

After the change the flow check passes on the legalized placement (no
unconstrained endpoint, no unmatched query, 20 fixed legal macros, every
supply pin connected, ``check_power_grid`` clean on VDD and VSS), and so does
the floorplan check:

::

    chain  0:   645 flops on core_clk
    ...
    chain 15:   171 flops on dec_clk
    utilization at the outline 52.8%, 9853 scan flops, 20 macros
    floorplan check: PASS

Placed result (run 004)
-----------------------

=========================  ===============
Figure                     Value
=========================  ===============
Synthesized cells          43,813
Placed cells               47,037
SLVT share                 5.1%
Setup WNS, SS, func        +50.2 ps
Setup TNS                  0
Crossing bound, worst      +784 ps of 947
=========================  ===============

The 32 ps between runs 002 and 004 come from the synthesis, whose netlist
moved by 235 cells with the changed constraint. The worst paths are in the
scheduler:

::

    u_scheduler.g_carrier[7].head[0] -> u_scheduler.g_carrier[7].position[16]   +50.2 ps, 25 levels
    u_scheduler.credit_ok -> u_scheduler.g_carrier[2].countdown[1]              +61.8 ps
    u_scheduler.credit_ok -> u_scheduler.iss_tag[26]                            +70.9 ps

The first is the position update after a head change, a carry chain behind a
29-way buffered select, and the second the credit flag fanning out to every
carrier context. Both meet with ideal clocks; they are the first to watch
after the clock tree.

Not yet checked: the clock tree, routing and every sign-off check that needs
them. Hold is judged only after the tree.
