eco-003: the kit update ECO on the rebuilt block, signed off
============================================================

The ECO ran again on the frozen routed block of run 021 (RTL ``f03d608``, the
designed clock tree), with the script and kit data of eco-001 and the route
finish step after its detailed route. It took under a minute on 4 threads:

::

    ECO TIMING frozen       worst slack max 51.7   worst slack min 5.6
    ECO swapped 9031 banned instances
    ECO TIMING swapped      worst slack max 53.2   worst slack min 2.9
    ECO TIMING repaired     worst slack max 53.2   worst slack min 8.6
    ECO changed 10360 cells, moved 0 unchanged cells, rerouting 19741 nets
    ECO TIMING routed       worst slack max 51.4   worst slack min 8.5

The whole sign-off of ``signoff/str_bank_eco.toml`` then passed, with
``--record`` to write the ECO configuration's figures (35 minutes on 8 cores):

::

    SIGNOFF PASS str_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    pass slack setup/func/SS | 0.062885 ns (at least 0), u_cordic.x[3][6]$_DFF_P_/QN to u_cordic.y[4][22]$_DFF_P_/D
    pass slack hold/func/FF | 0.008564 ns (at least 0), u_window.wdata_q[23]$_DFF_P_/QN to u_window.wdata_q[55]$_DFF_P_/SI
    pass frozen clock_tree | 0 changes
    pass ir drop/VDD | 2.2639 % (at most 3), 15.8 mV at u_egress.g_macro[0].u_ram.u_macro (5.26, 15.024)

The script took the wires off 19,741 nets. Sign-off's frozen check counts
16,939 nets whose wiring differs from the frozen block's, 9,410 resized cells
and 950 added ones. The designed tree uses only buffers that the kit update
allows, and the frozen table confirms that the ECO left it as it was. eco-002 had passed its
checks over two runs but never in one whole run; this run closes that.

============================  ==============  ==============
Figure                        eco-001         eco-003
============================  ==============  ==============
Frozen block                  run 013         run 021
Banned instances swapped      8,788           9,031
Setup slack, SS (sign-off)    +48.2 ps        +62.9 ps
Hold slack, FF (sign-off)     +9.8 ps         +8.6 ps
Placed cells                  51,994          52,993
Whole sign-off                not passed      SIGNOFF PASS
============================  ==============  ==============

The own checks of the ECO'd block (banned cells, SLVT share, macro placement,
scan shift and four-state runs on the ECO netlist, clock tree under the
scaled rules, context check of its views) were run by ``make eco-signoff`` in
run 022; the clock tree and context checks were also run by hand on this
build and passed (``doc/integration.rst``).
