039: what the synthesis bar does
================================

The 1.2 GHz grade was synthesized at 833 ps with the kit update's banned
cells barred, and it met 833 ps where release 1.2's block, synthesized at
947 ps without the bar, missed by 55.6 ps (run 031). The two levers came
together, so nothing said which one gave the gain. The 20-carrier
derivative cannot separate them either, since its carrier count and its
row change too. We synthesized release 1.2's 16-carrier RTL
(``build/fix1/src``) four times on the kit as updated (the derivative's
platform copy with the scaled wire values), at 947 and 833 ps, with and
without the bar, with the project's synthesis script and 4 threads. Each
build wrote ``build/l18/NAME/synth``; the command was the frozen block's
netlist rule with ``FLOW_BUILD``, ``RTL``, ``PLATFORM_DIR``,
``SYNTH_DONT_USE`` and ``CORE_PERIOD`` on its command line.

Synthesis's own summary of each (its estimate of the layout, with wires,
clock tree and port buffers)::

    bar947    42895 cells, 9802 of them registers, area 18789.0; the clock of 947 ps is met with 22 ps to spare
    nobar947  43890 cells, 9802 of them registers, area 18624.2; the clock of 947 ps is met with 10 ps to spare
    bar833    43414 cells, 9802 of them registers, area 18844.1; the clock of 833 ps is met with 9 ps to spare
    nobar833  44471 cells, 9802 of them registers, area 18689.3; the clock of 833 ps is met with 10 ps to spare

The build with the bar at 833 ps is the grade's synthesis, cell for cell
(43,414, as in run 033). For comparison, release 1.2's own synthesis (947
ps, the installed wire values, no bar) has 43,765 cells and meets 947 ps
with 24 ps to spare by the same estimate.

=============  ===========  ===========  ===================================
Period         No bar       Bar          Latest path without / with the bar
=============  ===========  ===========  ===================================
947 ps         43,890, +10  42,895, +22  scheduler to estimator / reset to
                                         egress
833 ps         44,471, +10  43,414, +9   scheduler position, both
=============  ===========  ===========  ===================================

Synthesizing for 833 ps meets 833 ps with or without the bar, and the bar
moves the estimate by at most 12 ps at either period while taking about
1,000 cells off. So the grade's timing gain over release 1.2's block came
from synthesis at its own period, and its 351 fewer cells from the bar.

Not done: no layout was built from the netlists without the bar, so the
comparison rests on synthesis's estimates, not on placed or signed-off
timing.
