002: first placement of the full design
=======================================

The flow ran from the synthesized netlist through the floorplan (macro row,
channel blockages, pins by edge, power grid, scan swap) and placement (scan
stitching after the first global placement, resizing, detailed placement).
Floorplan and placement took under a minute together on 8 threads.

=========================  ==============================
Figure                     Value
=========================  ==============================
Placed cells               46,911 (taps and macros aside)
Scan flops                 9,853 in 16 chains
Synchronizer pairs         21, each stitched in order
SLVT share                 4.2%
Design area                19,958 um2 (56% of the core)
Setup WNS, SS, func        +82.0 ps (ideal clocks)
Setup TNS                  0
Hold WNS, FF               -12.8 ps (ideal clocks, no repair yet)
=========================  ==============================

Slack is from the placed design with 5% derates, 10% on the macros and 28 ps
of uncertainty, before the clock tree.

Floorplan check
---------------

The floorplan check (``make check-floorplan``) failed on two counts:

::

    FAIL channel of u_window.g_buffer\[0\].u_buffer.u_macro, u_window.g_buffer\[1\].u_buffer.u_macro has no hard placement blockage
    FAIL FIFO macro u_egress.g_macro\[0\].u_ram.u_macro is not flush with the south edge at the west end, pins east

``place_macro`` snaps each macro to the M4 track grid, so the row lies at
y = 32.976 um and not at the 32.94 um that the script asked for. The
blockages had been drawn from the requested position and stopped 36 nm short
of the macros' top edge. The FIFO macros sit 24 nm above the core edge for
the same reason.

The channel blockages are now drawn from the placed macros' boxes, and the
check allows 0.1 um of snapping at the edges. After that the check passes.
Shown to fail on a bad input: with one window macro turned from MY to R0 in a
copy of the DEF it reports

::

    FAIL pair u_window.g_buffer\[4\].u_buffer.u_macro, u_window.g_buffer\[5\].u_buffer.u_macro is R0, R0, not MY, R0
