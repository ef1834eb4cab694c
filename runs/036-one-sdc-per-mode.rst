036: one SDC per mode
=====================

The grade's ``func_1200.sdc`` and ``shift_1200.sdc`` were the 1.056 GHz
SDCs with one line changed, and a fix to one grade's constraints would not
reach the other. ``func.sdc``, ``shift.sdc`` and the context top now take
``core_clk``'s period from ``CORE_PERIOD`` (ps) and keep 947 ps when it is
unset. The grade's make passes ``CORE_PERIOD=833`` on its command line, so
synthesis, the flow, the spare reach and the own checks see it in their
environment, and the grade's sign-off modes set it with ``vars``. The three
``_1200`` copies are deleted.

Synthesis
---------

Synthesis ran as the flow runs it (``run_synthesis``, 4 threads), into
``build/sdc_check``. The netlists were compared byte for byte:

=============================  ============================  ==================
Sources and SDC                Against                       Netlist
=============================  ============================  ==================
Frozen RTL, new ``func.sdc``   frozen RTL, old ``func.sdc``  identical
Grade, new ``func.sdc`` with   grade, old ``func_1200.sdc``  identical (and the
``CORE_PERIOD=833``                                          same as run 034's)
Grade, new ``func.sdc`` with   grade, old ``func_1200.sdc``  differs, 295,005
``CORE_PERIOD`` unset                                        lines
=============================  ============================  ==================

Synthesis only warns on an SDC line that it cannot run (SDC-002), so the
period was read off its report too. No SDC warning came in any run, and the
worst path's required time was 788.0 ps with the grade's period and 901.3 ps
with the variable unset (911.3 ps for the frozen RTL at 947 ps).

Timing on the routed blocks
---------------------------

A timing session of our own (OpenROAD, slow corner, the flow's final SPEF)
read each routed DEF of the last release run with the old and the new SDC,
as sign-off reads them (``SIGNOFF_MODE`` set, clocks propagated), wrote the
constraints back with ``write_sdc`` and took the worst slacks. The DEFs were
``build/flow/str_bank_final.def`` and the grade's from run 034, saved before
runs 037 and 038 replaced it. ``write_sdc`` writes the date on its third
line, which the comparison leaves out:

=======================  ===================================  ==============  ==========
Block and mode           SDCs compared                        Setup, hold     write_sdc
=======================  ===================================  ==============  ==========
1.056 GHz, func          old and new ``func.sdc``             +91.4, +21.0    identical
1.056 GHz, shift         old and new ``shift.sdc``            +786.6, +21.0   identical
Grade, func              ``func_1200.sdc``, new at 833        +22.1, +25.7    identical
Grade, shift             ``shift_1200.sdc``, new at 833       +604.2, +25.7   identical
Grade, func              new with ``CORE_PERIOD`` unset       +136.1, +25.7   8 lines
                                                                              differ
Grade, shift             new with ``CORE_PERIOD`` unset       +718.2, +25.7   6 lines
                                                                              differ
=======================  ===================================  ==============  ==========

Slacks are in ps on the flow's own SPEF, so they are not sign-off's
figures. With the variable unset the grade's clock came out at
947 ps and its reset and crossing bounds with it, and the comparison failed
as it must::

    < create_clock -name core_clk -period 833.0000 [get_ports {core_clk}]
    > create_clock -name core_clk -period 947.0001 [get_ports {core_clk}]

Sign-off read the new SDCs with ``vars`` on the grade's next layout (runs 037
and 038, ``--only slack,electrical``) and reported ``period_ns=0.833``.
``tests/context/top_1200.sdc`` was the context top's copy at 833 ps. The
context top now takes ``CORE_PERIOD`` as the block's SDCs do, and the grade's
context check gets it from the grade's make.

Not run here: the released configurations' flows and sign-off on the new
SDCs, which the next release run rebuilds, since ``func.sdc`` is newer than
their databases, and the grade's context check on the new top.
