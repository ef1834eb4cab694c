029: the threshold fix's figures recorded
=========================================

At commit ``8f09e1e``, on a build folder made empty for this run, ``make
fix1 fix1-views fix1-synth`` built the frozen block, the kit update ECO, the
changed copy and its netlist, and the threshold fix on the ECO'd routed
database in 5.5 minutes. The stage printed what run 028's printed: hit
register ``u_correlator.out_hit$_DFF_P_``, group ``spare_n14`` 7.1 um from
the hit path's farther end, the same five gates, 12 nets whose pins changed
and no other net rerouted, and setup 66.8 ps at SS and hold 43.3 ps at FF at
the hit register's D by the layout tool's own timing.

The first try of that build stopped at the ECO'd views, whose rule copies
the ECO'd GDS but named only the DEF as its input; ``make signoff`` had always
built the GDS first. Commit ``8f09e1e`` names the GDS too.

The whole sign-off of ``signoff/str_bank_fix1.toml`` then ran with
``--record`` (``signoff run signoff/str_bank_fix1.toml -j 8 --record --out
build/fix1/signoff-record``, 21.6 minutes on 8 threads):

::

    SIGNOFF PASS str_bank_fix1: 30 passed; not applicable: antenna, rebuilt, levels, record
    goals: cells_added 0 (at most 0); cells_removed 0 (at most 0); cells_resized 0 (at most 0);
           cells_moved 0 (at most 0); nets_rerouted 12 (at most 12)
    frozen: base_layers, outline, pins, pin_order, ports, clock_tree: 0 changes each

It wrote 15 figures of ``str_bank_fix1`` to ``runs/signoff.csv``, which
later release runs compare. Every figure that run 028 read is repeated:
setup slack +58.4 ps and hold slack +9.8 ps for the block, 53,252 placed
cells, 43,745 synthesized cells (the changed copy's netlist), 116.96 mW.
Wire length is 392,677 um, 42 um more than the ECO'd block's 392,635 um.
``runs/signoff/029-record-summary.txt`` has the check lines and the recorded
figures.

Not run here: the fix's own checks (``make fix1-checks``) and the other two
configurations; the release run does both.
