016: carrier count
==================

The plan sets ``NUM_CARRIERS`` from the first synthesis, so that the block
comes nearest the planned 48,000 placed cells. We synthesized the frozen RTL at
15 and 17 carriers with the project's synthesis script and constraints, in a
wrapper that sets the parameter (3 threads each, build/sizing, not kept), and
compared with the 16-carrier build of run 010.

==========  ============  ==========  ===========================
Carriers    Synthesized   Registers   Placed
==========  ============  ==========  ===========================
15          41,715        9,388       about 44,600 (scaled)
16          44,033        9,852       47,090 (run 010)
17          45,856        10,380      about 49,000 (scaled)
==========  ============  ==========  ===========================

A carrier costs about 2,000 cells. The placed counts at 15 and 17 carriers are
the synthesized counts grown by the 7% that placement added at 16 carriers;
they were not placed. Sixteen carriers are 910 cells short of 48,000 and
seventeen about 1,000 over, so ``NUM_CARRIERS`` stays at 16. At 17 the macro row
would also leave only about 19 um of the core for its ends.
