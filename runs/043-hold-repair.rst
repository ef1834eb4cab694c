043: hold repair traced to its endpoints and fixed at its causes
=================================================================

Release 3.1 signed off the 1.2 GHz grade with 3,913 hold buffers and the
20-carrier derivative with 5,751, 7.5% and 9.3% of their placed cells, and
run 041 attributed them to the short scan hops without tracing them. The
derivative repaired every endpoint with a 10 ps margin because of one class
of paths (run 035). This run traces the buffers, finds the two causes, fixes
them in the grade's and the derivative's flow, and renews both records.
The frozen block, the ECO and the fix are untouched.

Trace of release 3.1
--------------------

``make hold-table`` runs ``scripts/hold_trace.tcl`` on each routed block at
the fast corner alone, with the flow's placement estimate and the build's
own wire values, and ``scripts/hold_trace.py`` prints the table. A buffer is
classed by the endpoints that its output reaches through further hold
buffers and through logic: ``scan`` is a hop into an ``SI`` pin, ``port`` a
register's ``D`` fed from an input port, ``register`` another ``D``,
``sram`` an SRAM input, and ``other`` the scan-enable tree, clock-gate
enables and buffers whose endpoints fall in several classes. "Before
repair" is the same database with every hold buffer removed and timed
again. All three are the databases that run 042 built for release 3.1, the
frozen block's being release 1.2's::

    =================================================================== ==================== ==================== ====================
    Figure                                                              str_bank             str_bank_1200        str_bank_n20
    =================================================================== ==================== ==================== ====================
    Hold buffers                                                        4163                 3913                 5751
      scan                                                              3639                 2984                 4630
      register                                                          42                   103                  97
      port                                                              189                  175                  198
      sram                                                              240                  536                  733
      other                                                             53                   115                  93
    Scan flops                                                          9802                 9802                 11721
    Hold buffers per scan flop                                          0.425                0.399                0.491
    Slack before repair, scan: min / median (ps)                        -33.0 / +4.5         -42.1 / +5.3         -31.2 / +6.8
    Slack before repair, register: min / median (ps)                    +3.8 / +39.5         -1.2 / +28.6         +5.5 / +19.3
    Slack before repair, port: min / median (ps)                        -41.0 / -32.7        -35.2 / -30.5        -36.8 / -33.1
    Slack before repair, sram: min / median (ps)                        -0.9 / +13.9         -24.6 / +19.7        -21.4 / +16.5
    Slack before repair, other: min / median (ps)                       +32.1 / +120.6       +4.3 / +251.3        +2.3 / +307.2
    Scan hops between flops                                             9786                 9786                 11705
      on one clock leaf                                                 4060                 4363                 5061
      with hold buffers                                                 2980                 2411                 4136
      with hold buffers, on one leaf                                    1                    0                    0
      hold buffers on them                                              3595                 2875                 4575
    Buffered hops, capture less launch arrival: min / median / max (ps) -14.0 / +1.1 / +18.3 -8.6 / +1.1 / +19.1  -8.4 / +0.3 / +13.7
    Unbuffered hops between leaves, same: min / median / max (ps)       -18.6 / -0.3 / +15.2 -19.1 / -0.4 / +10.5 -13.7 / -0.3 / +10.2
    Hops on one leaf, slack before repair: min / median (ps)            +12.1 / +18.1        +8.5 / +20.9         +12.4 / +21.2
    Hops between leaves, slack before repair: min / median (ps)         -15.7 / +9.5         -11.2 / +10.1        -7.0 / +9.4
    Hops between leaves under 5 ps before repair                        1615                 1131                 1378
    Worst hold slack as built (ps)                                      +7.0                 +5.6                 +10.0
    =================================================================== ==================== ==================== ====================

Findings:

- Scan hops took 2,984 of the grade's buffers, 4,630 of the derivative's
  and 3,639 of the frozen block's.
- No hop between two flops on one clock leaf fell under +8.5 ps before
  repair, and one such hop in all three blocks has a buffer. Every other
  buffered hop runs between leaves, where slack fell to -15.7 ps. The
  buffered hops' capture clocks arrive from 14 ps before to 19 ps after
  their launch clocks, no more than the unbuffered ones', so the skew
  alone does not decide; the plan gives the other term, the derate on the
  clock paths below the point where the two clocks part (``doc/plan.rst``,
  Scan order by the clock tree).
- About 55% of the hops run between leaves: the stitch orders flops by
  position in thin bands, while the tree clusters them in blobs of up to 24
  flops about 20 um across.
- The ``in_data`` port registers start 30 ps short: their clock arrives
  about 36 ps after the mean register's, from which the port's 0 ps
  minimum input delay counts.

Correlation
-----------

Run 035's derivative held the ``in_data`` port registers by 0.9 ps at FF in
sign-off, where the flow's figure after routing was +8.1 ps. That figure
was the report after routing (``flow/placed_views.tcl``), which estimated
the routed block's wires from its placement, and every stage's estimate
priced wires by the platform's wire values alone. On release 3.1's
derivative, ``in_data[28]``'s path at FF, the placement estimate against
sign-off's extraction read in the same session:

==========================================  ==================  ==================
Step                                        Placement estimate  Sign-off's SPEF
==========================================  ==================  ==================
Port net, load                              6.68 fF             4.32 fF
Port, drive and wire                        10.2 ps             6.0 ps
Input buffer ``input167``                   14.7 ps             12.5 ps
Data at ``D`` after the reference clock     77.5 ps             70.6 ps
Capture clock after the reference clock     35.9 ps             36.2 ps
Hold slack                                  +27.2 ps            +20.1 ps (sign-off +19.9)
==========================================  ==================  ==================

The pin stands on the north edge 31 um from its input buffer, and the
estimate charged that wire 0.19 fF/um where the extraction found about
0.11. ``make n20-hold-correlation`` sets every endpoint's slack at FF by an
estimate beside sign-off's (``scripts/hold_estimate.tcl`` and
``hold_correlation.py``; the estimate less sign-off in ps, positive where the
estimate is optimistic). The tables of every estimate, on release 3.1's
derivative and on both released builds, are in
``runs/signoff/043-hold-correlation.txt``.

On release 3.1's derivative the routing tool's own extraction agreed with
sign-off on the port registers within -0.2 to +1.2 ps, but on the released
derivative below it read them up to 4.7 ps high: it reads the
double-spaced clock trunk nets 5 to 12% lighter than sign-off's extractor
(``core_clk_trunk_4``: 28.0 fF against 29.9 fF), and the port registers
hang on other branches than the register from which their budget counts.
Three changes in the grade's and the derivative's flow answer it:

- Every stage estimates with the platform's extraction rules, the same that
  sign-off extracts with (``tools/layer_parasitics.tcl``). On release 3.1's
  derivative that moved the global-route estimate on the port registers
  from -6.5 to +2.6 ps to -0.2 to +3.7 ps, and its worst optimism under 20
  ps from +5.8 to +4.5 ps.
- The report after routing reads the routed DEF extracted by sign-off's
  extractor with the platform's rules and via resistances
  (``flow/extract.tcl``). Its SPEF equals sign-off's FF SPEF net by net,
  to 1e-5. The first version left the cut layers at the technology LEF's
  values and read the derivative's port registers up to 2.4 ps high.
- The report times each corner in a session of its own, as sign-off does.
  With both corners loaded the port budgets count from the register nearest
  the mean at both corners, which moved the class by about 1 ps at FF.

The margin then follows (``doc/plan.rst``, Estimates, sign-off and one hold
margin): 5 ps for both blocks, as for the 1.056 GHz block.

Trial builds
------------

Each trial rebuilt the grade or the derivative from the floorplan or the
changed stage, at 8 threads; setup at the start of the repair after the
tree is the flow's estimate, and the sign-off figures come from partial
runs (``--only slack,placement,power,routing``, each with its own
``--out``).

=====  ===========================================  ============  ==============  ======================  =========  ============
Trial  Change                                       Hold buffers  Setup at start  Setup, hold (sign-off)  Power, TT  Placed cells
=====  ===========================================  ============  ==============  ======================  =========  ============
3.1    release 3.1, grade                           3,913         +10.9 ps        +48.4, +5.7 ps          132.76 mW  52,152
g1     rules; chains ordered by leaf in each band   826           -166.0 ps
g2     whole leaves to chains, tree-distance order  801           -252.2 ps       +23.4, +8.1 ps          132.06 mW  48,340
g3     leaves in a serpentine                       950           -16.8 ps        +31.2, +9.1 ps          132.13 mW  48,467
g4     40 ps setup margin at global route           954           -16.8 ps        +71.7, +8.5 ps          132.31 mW  48,503
g6     chain ends by their last flop, 150 um reach  909           -16.8 ps        +66.7, +8.1 ps          132.35 mW  48,405
3.1    release 3.1, derivative                      5,751         +28.3 ps        +51.3, +7.3 ps          139.01 mW  62,056
n1     rules; leaf order in each band; margin 10    1,533         -1.5 ps
n2     whole leaves, tree-distance order; margin 5  1,120         -131.9 ps
n3     leaves in a serpentine                       1,520         +21.2 ps        +42.6, +8.9 ps          138.62 mW  57,019
n4     40 ps setup margin at global route           1,525         +21.2 ps        +76.9, +8.6 ps          138.70 mW  56,986
n6     chain ends by their last flop, 150 um reach  1,442         -30.8 ps        +98.3, +6.5 ps          138.70 mW  56,792
=====  ===========================================  ============  ==============  ======================  =========  ============

- Trials 1: the chains kept their flops and were ordered by leaf inside
  each band, the next leaf by its distance in the tree. Scan buffers fell
  from 2,984 to 282 in the grade, but hops between leaves only halved,
  because each band crosses every leaf it holds several times, and the
  hop span doubled.
- Trials 2: whole leaves went to chains. Hops between leaves fell to 789 in
  the grade, but taking the next leaf by its distance in the tree left
  hops of up to 153 um, which loaded launch flops' outputs, also functional
  nets: the repair after the tree started from -252 ps of setup and sign-off
  read +23.4 ps.
- Trials 3: the leaves run in a serpentine of their centres. The repair
  started from -17 ps, and sign-off read +31.2 ps in the grade, 17.2 ps
  under release 3.1, more than 2% of the period.
- Trials 4: the repair on the global routes aims for 40 ps of setup
  (``flow/grt_setup_margin.tcl``). Its estimate had read +31.0 ps on the
  grade's worst path where sign-off read +31.2 ps. It sized 4,412 cells
  (+0.3% of cell area) and sign-off read +71.7 ps.
- Trials 5 and 6: the first official derivative build failed the placed
  floorplan check, ``chain 13 ends 190.7 um from scan_out[13]``: its last
  unit was the core reset synchronizer, whose first stage stood beside the
  pin and whose second stage, the chain's last flop, did not. A chain now
  ends at the unit whose last flop is nearest ``scan_out``, and takes a
  unit from another band where its own lies beyond 150 um (trial 5 on its
  own changed nothing; trial 6 with both). Chain 13 ends 97.9 um from its
  pin.

Released builds
---------------

The builds of trial 6 are the release's: ``make grade-views`` and ``make
n20-views`` at commit ``b264cd5`` gave the trial's DEFs byte for byte. Each
was signed off whole with ``--record`` (``make grade-signoff`` and ``make
n20-signoff`` with ``SIGNOFF_FLAGS=--record``; excerpts in
``runs/signoff/043-*``)::

    SIGNOFF PASS str_bank_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS str_bank_n20: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check of both passed, the scan shift and the floorplan check on
the routed netlist and DEF: ``scan check: PASS, 16 chains of 170 to 652
flops`` in the grade and ``170 to 780`` in the derivative, the timing model
in context within 1.42 ps of the flat block in the grade and 2.97 ps in the
derivative, against 5 ps allowed. The report after routing was then changed to read
sign-off's extractor (commit ``8ae7359``); the DEFs stayed byte for byte.

Trace, frozen block and both configurations before and after (``make
hold-table``)::

    =================================================================== ==================== ==================== ==================== ==================== ====================
    Figure                                                              str_bank             1200, 3.1            1200, 3.2            n20, 3.1             n20, 3.2
    =================================================================== ==================== ==================== ==================== ==================== ====================
    Hold buffers                                                        4163                 3913                 909                  5751                 1442
      scan                                                              3639                 2984                 419                  4630                 626
      register                                                          42                   103                  49                   97                   111
      port                                                              189                  175                  171                  198                  183
      sram                                                              240                  536                  218                  733                  445
      other                                                             53                   115                  52                   93                   77
    Scan flops                                                          9802                 9802                 9802                 11721                11722
    Hold buffers per scan flop                                          0.425                0.399                0.093                0.491                0.123
    Slack before repair, scan: min / median (ps)                        -33.0 / +4.5         -42.1 / +5.3         -32.5 / +6.8         -31.2 / +6.8         -33.9 / +6.7
    Slack before repair, register: min / median (ps)                    +3.8 / +39.5         -1.2 / +28.6         +5.9 / +15.1         +5.5 / +19.3         -1.7 / +17.1
    Slack before repair, port: min / median (ps)                        -41.0 / -32.7        -35.2 / -30.5        -33.3 / -28.7        -36.8 / -33.1        -30.2 / -26.6
    Slack before repair, sram: min / median (ps)                        -0.9 / +13.9         -24.6 / +19.7        -6.6 / +8.1          -21.4 / +16.5        -15.4 / +16.8
    Slack before repair, other: min / median (ps)                       +32.1 / +120.6       +4.3 / +251.3        - / -                +2.3 / +307.2        - / -
    Scan hops between flops                                             9786                 9786                 9786                 11705                11706
      on one clock leaf                                                 4060                 4363                 8993                 5061                 10746
      with hold buffers                                                 2980                 2411                 332                  4136                 479
      with hold buffers, on one leaf                                    1                    0                    0                    0                    0
      hold buffers on them                                              3595                 2875                 354                  4575                 570
    Buffered hops, capture less launch arrival: min / median / max (ps) -14.0 / +1.1 / +18.3 -8.6 / +1.1 / +19.1  -12.1 / +1.2 / +15.3 -8.4 / +0.3 / +13.7  -8.9 / +1.0 / +12.3
    Unbuffered hops between leaves, same: min / median / max (ps)       -18.6 / -0.3 / +15.2 -19.1 / -0.4 / +10.5 -17.3 / -0.9 / +11.3 -13.7 / -0.3 / +10.2 -15.9 / -0.3 / +12.6
    Hops on one leaf, slack before repair: min / median (ps)            +12.1 / +18.1        +8.5 / +20.9         +10.4 / +19.7        +12.4 / +21.2        +11.8 / +20.6
    Hops between leaves, slack before repair: min / median (ps)         -15.7 / +9.5         -11.2 / +10.1        -9.2 / +13.8         -7.0 / +9.4          -8.4 / +12.7
    Hops between leaves under 5 ps before repair                        1615                 1131                 107                  1378                 185
    Worst hold slack as built (ps)                                      +7.0                 +5.6                 +8.2                 +10.0                +8.1
    =================================================================== ==================== ==================== ==================== ==================== ====================

Hold buffers per scan flop are 0.093 in the grade and 0.123 in the
derivative, against the frozen block's 0.425. The scan class keeps 419 and
626 buffers: 354 and 570 of them on hops between flops, 793 and 960 of
which still run between leaves, and the rest on the hops from ``scan_in``
to each chain's first flop, whose port budget counts from the registers'
mean clock.

On the released builds at FF (``make grade-hold-correlation`` and ``make
n20-hold-correlation``), the report after routing, which reads sign-off's
extractor with each corner alone, agrees with sign-off on the ``in_data``
port registers within 0.24 ps in the grade and 0.09 ps in the derivative.
The routing tool's own extraction reads them up to 4.67 ps high in the
derivative, and the global-route estimate, on which the last repair runs, is
optimistic by at most 1.0 ps on the endpoints that it puts under 10 ps.

Before and after
----------------

Release 3.1 is run 041's record, as run 042 repeated it; release 3.2 is
this run's record. Hold buffers come from the trace, scan wire is the
chains' wire from pin to pin on the routed DEF (floorplan check), and the
SLVT share from the own check.

==============================  ==============  ==============  ==============  ==============
Figure                          Grade, 3.1      Grade, 3.2      Deriv., 3.1     Deriv., 3.2
==============================  ==============  ==============  ==============  ==============
Hold buffers                    3,913           909             5,751           1,442
  on scan hops                  2,984           419             4,630           626
  on register inputs            103             49              97              111
  on port registers             175             171             198             183
  on SRAM inputs                536             218             733             445
  other                         115             52              93              77
Hold buffers per scan flop      0.399           0.093           0.491           0.123
Placed cells                    52,152          48,405          62,056          56,792
Power at TT, workload           132.76 mW       132.35 mW       139.01 mW       138.70 mW
Routed wire                     389,216 um      400,393 um      497,120 um      507,574 um
Scan wire, routed chains        18,079 um       29,954 um       21,710 um       36,224 um
Setup at SS                     +48.4 ps        +66.7 ps        +51.3 ps        +98.3 ps
Hold at FF                      +5.7 ps         +8.1 ps         +7.3 ps         +6.5 ps
SLVT share                      2.73%           1.56%           0.70%           1.27%
Static drop, VDD                1.74%           1.78%           1.72%           1.89%
==============================  ==============  ==============  ==============  ==============

Hold buffers per scan flop fell under the frozen block's 0.425 in both, and
placed cells fell by 7.2% and 8.5%. Power fell by 0.3% and 0.2% only: the
SRAMs take 112.8 and 119.8 mW of it, and the buffers removed switched with
the flops that they followed, most of which change rarely. The routed wire
grew by 2.9% and 2.1%, most of it on the longer scan chains. Setup rose
with the setup margin at global route. The derivative's hold fell by 0.8
ps, to an SRAM address pin (``u_window.g_buffer[0]``'s ``addr_in[3]``),
within 2% of the period (18.9 ps).

Chains before and after
-----------------------

Distances are Manhattan from pin centre to flop centre, and wire is the sum
of hops from pin to pin (floorplan check). Release 3.1's chains are the
same placed and routed; release 3.2's are placed as stitched at placement
and routed as ordered after the tree. 1.2 GHz grade, um::

    =====  =========  ========  =========  ==========  ===========  ============  ==========  ===========  ============
    Chain  Flops 3.1  Wire 3.1  Flops now  In, placed  Out, placed  Wire, placed  In, routed  Out, routed  Wire, routed
    =====  =========  ========  =========  ==========  ===========  ============  ==========  ===========  ============
    0      641        1,181     645        56.0        54.7         1,183         57.5        56.3         1,763
    1      642        1,100     636        21.1        19.6         1,108         51.9        51.1         1,963
    2      641        1,127     652        19.7        20.0         1,101         19.7        19.5         2,077
    3      642        1,111     642        20.0        19.7         1,073         36.1        35.7         1,964
    4      641        1,106     639        20.8        21.4         1,096         20.7        20.4         2,017
    5      641        1,078     636        38.6        38.1         1,121         45.9        44.4         1,829
    6      642        1,107     642        43.6        42.4         1,084         53.1        49.7         2,311
    7      641        1,131     648        51.8        51.1         1,153         46.7        46.2         1,924
    8      642        1,143     635        51.3        52.8         1,147         53.8        52.8         1,628
    9      651        1,409     643        46.4        44.9         1,418         49.4        46.3         2,046
    10     641        1,083     647        42.5        33.8         1,284         52.0        36.5         2,160
    11     643        1,155     647        32.7        32.1         1,029         22.8        30.3         2,171
    12     641        1,032     630        33.9        33.7         1,046         37.2        35.8         1,975
    13     642        1,063     641        35.1        35.5         1,026         43.7        43.9         1,830
    14     641        1,092     649        34.6        33.8         1,109         33.9        32.4         1,894
    15     170        1,161     170        12.6        13.3         399           12.6        13.3         402
    all               18,079               max 56.0    max 54.7     17,377        max 57.5    max 56.3     29,954
    =====  =========  ========  =========  ==========  ===========  ============  ==========  ===========  ============

20-carrier derivative, um::

    =====  =========  ========  =========  ==========  ===========  ============  ==========  ===========  ============
    Chain  Flops 3.1  Wire 3.1  Flops now  In, placed  Out, placed  Wire, placed  In, routed  Out, routed  Wire, routed
    =====  =========  ========  =========  ==========  ===========  ============  ==========  ===========  ============
    0      769        1,416     764        79.5        79.7         1,366         79.5        79.7         1,977
    1      770        1,377     778        37.7        35.6         1,345         74.8        72.7         2,632
    2      769        1,310     762        36.0        36.5         1,292         35.9        36.2         2,473
    3      770        1,242     779        37.9        36.3         1,247         40.5        39.4         2,608
    4      769        1,287     775        37.5        36.8         1,293         43.0        43.1         2,390
    5      771        1,332     760        24.2        49.2         1,384         49.3        48.4         2,499
    6      777        1,376     771        22.9        23.2         1,374         64.3        64.8         2,548
    7      770        1,344     774        22.4        30.5         1,361         19.6        21.2         2,601
    8      770        1,256     757        21.9        21.1         1,295         76.2        75.1         2,306
    9      769        1,273     779        21.1        19.9         1,258         22.3        19.9         2,575
    10     769        1,342     771        90.5        120.7        1,348         94.2        104.0        2,579
    11     770        1,350     770        97.7        108.2        1,398         120.7       122.8        2,134
    12     770        1,916     780        57.1        58.2         1,671         56.7        58.6         2,824
    13     770        1,552     754        78.0        97.9         1,825         97.0        97.9         1,952
    14     769        1,504     778        99.6        100.9        1,529         99.6        101.0        1,620
    15     170        833       170        17.9        71.4         439           17.9        71.4         506
    all               21,710               max 99.6    max 120.7    21,425        max 120.7   max 122.8    36,224
    =====  =========  ========  =========  ==========  ===========  ============  ==========  ===========  ============

Chain 15 now runs along its column at placement (399 and 439 um against
1,161 and 833) and by leaves after the tree (402 and 506 um).

