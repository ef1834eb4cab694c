045: missing second beat, specification and RTL fix
===================================================

Release 3.2's RTL and its model disagreed on a carrier that misses its
second beat in the last round of a preamble. The model dropped that burst,
and the RTL held it as the carrier's head context until the next ``ALIGN``,
so the carrier's later bursts never left. Release 3.3 states the outcome of
a missing second beat in every kind of round (``doc/interface.rst``, Missing
beats) and fixes the scheduler (``doc/plan.rst``, Missing second beat). All
runs below are RTL simulations at 0.947 ns with Verilator 5.046.

Cases on release 3.2's RTL
--------------------------

The five new runs were written from the specification with the model's
outcome, at 16 and 20 carriers (``tests/README.rst``, Missing second
beats), and run first on release 1.2's copy, which release 3.2's grade and
derivative are built from. Every one failed at both counts
(``runs/signoff/045-cases-on-3.2.txt``). Three causes showed:

- The known case. The burst without estimate 0 never starts issue and is
  never freed, so the carrier's next burst has 0 of 64 records and the
  latency probe finds no first record.
- A missing word resets the carrier's count of contiguous words. In
  ``missing_beat_traffic``, where a 24-round ``out_ready`` stall leaves
  bursts behind their input, four bursts that need no missing word stop at
  their carrier's gap (61 of 64, 57 of 66, 56 of 64 and 53 of 64 records at
  16 carriers).
- A burst with a gap in its preamble sends none of the records before the
  gap, and the next burst after a payload gap waits behind it.

The fix
-------

Each context slot keeps the first missing word after it was taken (8 bits
and a valid bit), a mark for the word before its start and a mark for a
missing estimate, and the head ends at its first symbol that uses one. The
word count no longer resets at a missing word. ``eco/fix2.patch`` carries
the change on release 1.2's copy, and ``make fix2-source`` builds the copy.

One reader who had no part in the plan worked cases through it before the
patch was final (``doc/design_review.rst``, M1 to M7). The plan's 7-bit cut
word aliased with a head word 128 rounds behind at the window's edge (M1),
so the word has 8 bits. The other findings were stated assumptions and
arithmetic.

On the fixed copy every run passes at 16 carriers (``make fix2-bench``) and
at 20 (``make n20-bench``), the earlier cases unchanged. The latency check
reads 25 and 27 core cycles on the bursts that follow an ended one at 16
carriers, against the bound of 32.

Mutants of the fix
------------------

Thirteen changes of the fix's conditions were built as benches and run on
the missing-beat cases. With the first four runs six survived: the start
mark's tau bound, the start word taken as the first cut too, a slot taken
again keeping its old cut, the end at a switch with a lost estimate, a
compare of the high word alone, and a take in the cycle that ends the
missing round. Each needs a burst placed where that condition alone
decides, and ``missing_beat_edges`` holds one for each. After it, every
mutant fails at least one run at 16 carriers, and the six fail at 20 too.
The thirteen patches are in ``tests/faults/missing_beat``, and the grade's
sign-off plants each of them.

======================================  ============  ============
Mutants (16 carriers)                   Four runs     Five runs
======================================  ============  ============
killed                                  7 of 13       13 of 13
surviving                               6             0
======================================  ============  ============

The 1.056 GHz block
-------------------

The fix needs 33 flops a carrier next to the carrier's context registers.
Release 1.2's routed block (run 030) has 96 spare flops in 48 groups, and
each carrier has 10 to 16 unused ones within the 40 um reach of some of its
context registers, 56 distinct ones in all, against 528 needed. The block
keeps release 1.2's behaviour as erratum E1 (``doc/integration.rst``).

Not checked
-----------

No case brings a missing beat to a burst 127 rounds behind its input, where
the 7-bit form failed; the 8-bit form rests on the plan's argument there.
The mutants were run at 20 carriers on ``missing_beat_edges`` alone.
