001: first full synthesis and the outline
=========================================

The first synthesis of the complete RTL fixes the outline. Synthesis ran at
SS with LVT only, the adder cells barred, registers kept by name and
polarity, and the instantiated clock gates kept.

======================  ============
Figure                  Value
======================  ============
Cells                   44,048
Registers               9,853
Clock gates             98
Cell area               6,453.5 um2
Macro area              12,454.1 um2
Taps (estimate)         176 um2
Estimated slack         +20 ps at 947 ps
======================  ============

The plan counts about 48,000 placed cells, and the placed design of run 004
holds 47,037. The plan's estimate of 7,000 um2 of cells was close.

Outline
-------

The core holds cells, taps and macros at 53%. With the die at 4:1 and a
margin m of four rows (1.08 um) on each side, a core of height H is
4H + 6m wide, so H solves 4H^2 + 6mH = A / 0.53 and is rounded to whole
rows.

- A = 6,453.5 + 12,454.1 + 176 = 19,083.6 um2, so the core needs 36,007 um2.
- H = 93.96 um (348 rows) and the core is 382.32 um wide.
- The die is 384.48 by 96.12 um, and the core 1.08 to 383.40 by 1.08 to
  95.04 um, which gives 53.1% at the synthesized area.

The macro row of eight window pairs and the plan pair is 339.38 um wide, so
20.5 um remain at each end of the core. With a north band of 20 um the row
starts at y = 32.9 um, which leaves a south band of 31.8 um for the
scheduler, interpolator, correlator and egress, and room below the row for
the 28 um FIFO macros at the west end.

Notes
-----

- The synthesis warned of reads past the end of arrays whose size is not a
  power of two in the estimator, scheduler and window units. These
  were passed to the RTL owners.
- The count comes from the synthesis that run 004 repeats; later syntheses
  differ by under 1% (43,813 to 44,062 cells) with the constraints.
