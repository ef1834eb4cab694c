013: whole sign-off of the frozen design
========================================

The routed block of run 012 (frozen RTL, M8 straps every 6 um) went through
the whole sign-off once, with ``--record``, in 30 minutes on 8 cores:

::

    SIGNOFF PASS str_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

No item failed and nothing was pending. The own checks (``make checks``) then
passed 5 of 5 on the same build. Both rows of ``signoff/pending`` were
removed, because nothing failed under them any more:

- ``slvt_pct``: 0.78% of the routed cells are SLVT (at most 28%).
- ``xprop_out_valid``: the four-state run of the synthesized netlist passes,
  with ``out_valid`` masked by the decoder side's synchronized reset in the
  frozen RTL.

Figures
-------

=====================  ==============================================
Figure                 Run 013
=====================  ==============================================
Setup slack            +58.7 ps (func, SS), scheduler position update
Hold slack             +6.2 ps (func, FF), a scan hop in the window
Port skew              9.3 ps at most (limit 47.4 ps, core_clk)
Clock slew             27.7 ps (limit 60 ps)
Drop                   2.23% VDD, 1.08% VSS (limit 3%)
Power (TT)             115.8 mW
Routing                0 opens, 0 shorts, 0 router markers
DRC, LVS               pass (258 deck rules, stock markers not judged)
Coverage               100% of lines, 99.1% of branches
Mutants                28 of 30, and 20 of 20 in control logic
Synthesized cells      44,013
Routed cells           51,077 (no fill or taps), 2,545 hold buffers
=====================  ==============================================

Lines from the report:

::

    pass setup/func/SS | 0.058668 ns, u_scheduler.g_carrier[3].head[0]$_DFFE_PP_/QN to u_scheduler.g_carrier[3].position[16]$_DFFE_PP_/D
    pass hold/func/FF | 0.006186 ns, u_window.g_previous[5].word[59]$_DFF_P_/QN to u_window.g_previous[6].word[59]$_DFF_P_/SI
    pass drop/VDD | 2.2289 % (at most 3), 15.6 mV at u_egress.g_macro[0].u_ram.u_macro (5.26, 15.024)

The summary and selected items are in ``runs/signoff/``, and the figures in
``runs/signoff.csv``.

Targets
-------

``make ci`` then passed on the same build (run 014):

::

    5 passed, 0 failed

It took 7.0 minutes with placement already built, of which lock, design,
bench, coverage and mutants took 3.2. A fresh checkout adds synthesis and
placement, about 2 minutes.

``make signoff`` (run 015) emptied the build folder, rebuilt to GDS and the
views, and ran the whole sign-off and the own checks in 35.0 minutes. The
rebuilt layout gave the same flow slack (+55.1 ps and +5.7 ps), 0 router
markers and the same sign-off figures, so the record check passed too:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS str_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    0 of 5 own checks failed

Open
----

- Hold at FF is +6.2 ps, on scan hops that the flow repairs with a 5 ps
  margin (runs/008). A top level that reads the block flat may see a few ps
  less.
- Two mutants survive (a CORDIC subtractor bit and a scheduler slot compare),
  within the bar. Two scheduler branches are not covered.
- Paths through the macros and the drop are estimates, because the macros'
  timing views are typical only and their power is the stated figure.
- The hand-off views (``make views``) were written from this build but are not
  compared against anything, since no ``[[rebuilt]]`` view is listed.
- No ECO was needed, so none was scripted.
