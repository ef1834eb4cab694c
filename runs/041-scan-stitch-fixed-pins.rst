041: scan chains stitched from their fixed pins
=================================================

Run 040's grade missed the context check's 5 ps on ``scan_in`` setup (5.81
ps at SS, 5.44 ps at FF). Its path report showed chain 3 entering the block
at ``scan_in[3]`` on the west edge and reaching its first flop,
``u_estimator.g_bank[8].acc_im[4]`` at (304.5, 88.6) um, through four
inverters::

    13.96   93.22   33.29  133.29 ^ scan_in[3] (in)
    ...
            98.61    8.62  434.74 ^ u_estimator.g_bank[8].acc_im[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)

Cause
-----

The stitch cuts the flops into bands by height on the flow's first global
placement, which ignores the pins, and the pin placer then puts each scan
pin beside its chain's end. The grade and the derivative fix every pin from
release 1.0's frame before placement, and the flow then skips that first
placement::

    All pins are placed. Skipping global placement without IOs
    [INFO FLW-0015] scan chains: 9802 flops in 16 chains, 21 synchronizer pairs

So the stitch ran on cells that still stood where the floorplan had put
them, its bands were cut from netlist order, and after placement the chains
started and ended anywhere in the core. The floorplan check, with the new
bound of 160 um from each scan pin to its chain's end, fails on run 040's
rebuild of the grade's run 037 placement with 22 items and on the
derivative's with 28, for example::

    FAIL chain 3 starts 382.6 um from scan_in[3], beyond 160 um
    FAIL chain 2 ends 387.5 um from scan_out[2], beyond 160 um

Fix
---

With ``SCAN_PINS_FIXED`` (the grade and the derivative), the chains are
stitched after the global placement with pins, before the spare groups
(``flow/scan_spares.tcl``), each from its band's flop nearest ``scan_in[i]``
to the one nearest ``scan_out[i]``, and bands go to chains in the order of
their pins' height (``doc/plan.rst``, Scan chains at fixed pins). The frozen
block's stitch is unchanged: its placement database was rebuilt after each
change and was byte for byte run 040's.

Three builds led there:

- The first build stitched after the placement with pins, and the chain
  ends came within 61 um of their pins. The grade's context check then
  missed on ``out_valid`` instead: the model read 116.1 ps of setup slack
  at SS and flat timing 333.7 ps. Placement buffers every port but constant
  ones, so the scan outputs, tied low until the stitch, had no buffer, and
  ``scan_out[15]`` sat on the output net of ``u_dec_reset.stage2``, which
  also drives ``out_valid``. The model takes the chip's load on that net
  into the ``out_valid`` arc (408 to 699 ps against 217 to 253 ps on the
  other arc).
- The second build gave each scan port the buffer that placement gives the
  other ports. The context check then passed in every group, but chain 9 of
  the grade had 5,930 um of scan wire and chain 12 of the derivative 7,723
  um. Each held flops on both sides of the macro row, and its halves, cut
  by count, each held flops on both sides, so the chain crossed the row at
  nearly every step.
- The third build turns such a band at the macro row's middle. The grade's
  sign-off with ``--record`` on the second build had passed (+32.2 ps setup,
  +5.4 ps hold); it was run again on the third.

Chains before and after
-----------------------

Distances are Manhattan, from pin centre to flop centre, and the scan wire
is the sum of the hops from pin to pin, on the placed DEF (floorplan check).
Before is run 040's rebuild of the run 037 and run 035 placements, after is
the third build.

1.2 GHz grade, um:

=====  =====  =========  ========  ==========  =========  ===========  ==========
Chain  Flops  In before  In after  Out before  Out after  Wire before  Wire after
=====  =====  =========  ========  ==========  =========  ===========  ==========
0      641    257.3      55.1      175.8       55.8       4,446        1,181
1      642    171.3      19.8      364.3       21.1       2,905        1,100
2      641    365.2      19.7      387.5       20.8       2,476        1,127
3      642    382.6      20.2      61.4        36.2       3,430        1,111
4      641    66.4       36.1      272.5       35.9       2,365        1,106
5      641    269.2      42.0      294.1       41.9       3,217        1,078
6      642    295.5      48.2      293.2       46.4       2,229        1,107
7      641    292.7      51.5      301.7       51.6       2,370        1,131
8      642    299.7      54.5      138.3       52.6       3,172        1,143
9      651    138.9      19.8      184.7       15.9       2,186        1,409
10     641    208.2      59.8      179.3       42.7       2,939        1,083
11     643    177.3      41.2      316.5       40.4       2,760        1,155
12     641    312.1      42.2      140.0       41.9       5,079        1,032
13     642    137.6      43.8      139.5       43.6       1,851        1,063
14     641    135.5      43.4      234.9       42.6       7,633        1,092
15     170    11.1       11.6      27.6        35.9       341          1,161
all           max 382.6  max 59.8  max 387.5   max 55.8   49,399       18,079
=====  =====  =========  ========  ==========  =========  ===========  ==========

20-carrier derivative, um:

=====  =====  =========  =========  ==========  =========  ===========  ==========
Chain  Flops  In before  In after   Out before  Out after  Wire before  Wire after
=====  =====  =========  =========  ==========  =========  ===========  ==========
0      769    315.1      83.3       108.0       80.1       4,091        1,416
1      770    105.9      38.7       252.6       35.6       2,871        1,377
2      769    253.9      36.0       254.1       36.3       2,751        1,310
3      770    256.7      39.5       305.6       38.6       4,026        1,242
4      769    300.3      39.4       212.7       40.3       3,687        1,287
5      771    200.7      22.9       248.0       26.7       2,707        1,332
6      777    242.6      21.6       350.4       22.3       2,580        1,376
7      770    335.7      18.0       369.1       17.0       2,751        1,344
8      770    368.1      17.8       270.5       17.5       2,811        1,256
9      769    267.3      46.7       194.6       49.2       2,774        1,273
10     769    242.8      100.3      283.1       102.2      2,642        1,342
11     770    285.0      116.2      327.4       118.4      2,646        1,350
12     770    311.7      59.4       201.0       61.2       5,737        1,916
13     770    194.2      79.0       196.7       86.0       2,522        1,552
14     769    195.7      90.8       194.8       91.1       8,322        1,504
15     170    2.9        14.1       101.2       77.2       410          833
all           max 368.1  max 116.2  max 369.1   max 118.4  53,328       21,710
=====  =====  =========  =========  ==========  =========  ===========  ==========

Result
------

Both configurations were rebuilt on the third build and signed off whole
with ``--record`` (``make grade-signoff`` and ``make n20-signoff`` with
``SIGNOFF_FLAGS=--record``; excerpts in ``runs/signoff/041-*``)::

    SIGNOFF PASS str_bank_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS str_bank_n20: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

=========================  ==============  ==============  ==============  ==============
Figure                     Grade, run 040  Grade, run 041  Deriv., run 040 Deriv., run 041
=========================  ==============  ==============  ==============  ==============
Setup at SS                +28.3 ps        +48.4 ps        +57.2 ps        +51.3 ps
Hold at FF                 +6.8 ps         +5.7 ps         +9.2 ps         +7.3 ps
Static drop, VDD           1.75%           1.74%           1.69%           1.72%
Power at TT                132.2 mW        132.8 mW        139.1 mW        139.0 mW
Routed wire                410,993 um      389,216 um      498,447 um      497,120 um
Placed cells               49,704          52,152          57,953          62,056
SLVT share                 0.77%           2.73%           0.58%           0.70%
Scan wire (placed DEF)     49,399 um       18,079 um       53,328 um       21,710 um
Context, worst group       5.81 ps (miss)  1.26 ps         2.9 ps          2.97 ps
=========================  ==============  ==============  ==============  ==============

Every own check passed on both, the scan shift simulation through all 16
chains among them, and the context check within 5 ps in every port group
(worst, the grade's ``out`` setup at FF, -1.26 ps). ``grade_context_scan_in``
left ``signoff/pending`` on this result.

The grade gained 20 ps of setup, because its flops are no longer held by
scan nets strung across the core during placement. The derivative lost 6
ps. Both gained placed cells (2,450 in the grade, 4,100 in the
derivative). Hold repair's buffers (named ``hold*`` in the routed DEF) rose
from 1,404 to 3,913 in the grade and from 2,177 to 5,751 in the derivative.
We attribute them to the scan hops, which are now short, but did not trace
the buffers' nets. The grade's SLVT share rose with its new placement, far inside the
28% cap.

Not done: the stitch orders each band by x, so chain 15, whose ``dec_clk``
flops stand in a narrow column, zigzags along it (1,161 um in the grade,
833 um in the derivative). That was left as it is.
