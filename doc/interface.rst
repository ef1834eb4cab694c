Interface specification
=======================

``str_bank`` takes the channelizer's tagged sample stream for ``NUM_CARRIERS``
return carriers (N, 16 in ``str_bank`` and 20 in ``str_bank_n20``), finds each burst's symbol timing from its
preamble and sends the burst's symbols, interpolated at the estimated instants,
to the burst decoder array. This note gives everything that is visible at the
ports, and it is the reference for the testbench and the reference model in
``model/``. Numbers are decimal unless written with ``0x``. Bit fields are
written ``[msb:lsb]``.

Ports
-----

=================  ====  =====  ==========  ============================================
Port               Dir   Width  Clock       Function
=================  ====  =====  ==========  ============================================
``core_clk``       in    1                  core clock, 1.056 GHz (1.2 GHz in the 1.2 GHz grade)
``core_rst_n``     in    1      async       core reset, active low
``in_valid``       in    1      core_clk    input beat valid (no ready: the stream never stalls)
``in_data``        in    38     core_clk    input beat
``dec_clk``        in    1                  decoder clock, 750 MHz, asynchronous to ``core_clk``
``dec_rst_n``      in    1      async       decoder-side reset, active low
``out_valid``      out   1      dec_clk     output record valid
``out_ready``      in    1      dec_clk     decoder accepts the record
``out_data``       out   64     dec_clk     output record
``scan_en``        in    1      static      scan shift enable, 0 in functional mode
``scan_in``        in    16     both        scan chain inputs
``scan_out``       out   16     both        scan chain outputs
=================  ====  =====  ==========  ============================================

A transfer on the output port happens at a rising edge of ``dec_clk`` where
``out_valid`` and ``out_ready`` are both 1. ``out_data`` and ``out_valid`` are
held until the transfer.

Input beat
----------

=============  ======================================================
Bits           Sample beat (bit 37 = 0)
=============  ======================================================
``[37]``       0
``[36:32]``    carrier tag c
``[31:24]``    I of the first sample (signed)
``[23:16]``    Q of the first sample
``[15:8]``     I of the second sample
``[7:0]``      Q of the second sample
=============  ======================================================

A configuration beat has bit 37 set, a carrier tag in ``[36:32]`` and a
configuration word in ``[31:0]`` (see below).

Rounds and pairing
~~~~~~~~~~~~~~~~~~

Each carrier runs at four samples a symbol, so it needs two beats a symbol. The
channelizer sends its beats in rounds of 2N counted beats, one round a symbol
period, and every round should hold exactly two beats of every carrier, in any
order. Missing beats below says what happens when a carrier misses one.
One carrier may therefore take consecutive beats. Gaps (``in_valid`` = 0) may
fall anywhere.

- A counted beat is a sample beat or a configuration beat whose tag is below N,
  except an ``ALIGN`` beat. Beats with a tag of N or more are not counted and
  carry no samples.
- Rounds are numbered r = 0, 1, 2, ... from the last ``ALIGN``. A round ends
  after its 2N-th counted beat.
- In round r, the first counted beat of carrier c gives its samples 0 and 1 of
  symbol r, and the second gives samples 2 and 3. A third or later beat of a
  carrier in one round is dropped whole, a configuration word included, but
  still counts towards the end of the round.
- A configuration beat takes the place of a sample beat of the carrier named by
  its tag, and that carrier's two samples of that beat are zero. The channelizer
  uses this to insert configuration without moving any carrier's pairing.
- The four samples of carrier c in round r form one 64-bit word, written to
  carrier c's window buffer at address r mod 256 when the second beat arrives:
  ``[63:56]`` I0, ``[55:48]`` Q0, ``[47:40]`` I1, ``[39:32]`` Q1, ``[31:24]``
  I2, ``[23:16]`` Q2, ``[15:8]`` I3, ``[7:0]`` Q3. Sample i of carrier c (from the
  alignment, i = 4r + j) is sample j of the word of round r.
- If a carrier's second beat does not arrive in a round, no word is written for
  it in that round. Its first beat, if any, still counts in the estimate.

The superframe length L (1 to 2048 symbols) comes with ``ALIGN``. Round r lies
in superframe f = floor(r / L) at superframe symbol s = r mod L.

Carrier count
-------------

The ports, formats and configuration words are the same at every carrier
count. ``str_bank_n20`` is ``str_bank`` with N = 20 and nothing else
changed. The following depend on N.

==========================  ==========================  ========  ========
Item                        Rule                        N = 16    N = 20
==========================  ==========================  ========  ========
Round                       2N counted beats            32        40
Symbol rate a carrier       528/N Msym/s at 1.056 GHz   33        26.4
Valid tags                  0 to N - 1                  0 to 15   0 to 19
Plan lead (see below)       one round, 2N counted       32        40
                            beats before the wrap
Window read groups          carriers 4g to 4g + 3       4         5
                            form group g
==========================  ==========================  ========  ========

- A sample beat whose tag is N or more is ignored. It is not counted, its
  samples go nowhere, and its round and every carrier's pairing go on as if
  it had not come.
- A configuration beat whose tag is N or more is not counted either, but its
  word is taken as from any other configuration beat. ``ALIGN`` is taken
  whatever its tag.
- A plan entry whose carrier is N or more is not taken, and no burst number is
  used for it.
- The switch point of a superframe, where a committed plan comes into force
  (see Frame plan), is the first counted beat of its round L - 1, which is
  one round of 2N counted beats before the wrap. A plan write or commit
  must arrive before it to count for the next superframe. The lead is
  counted in beats, so gaps and beats with tags of N or more lengthen it in
  cycles. At N = 20 a commit 36 counted beats before the wrap is too late,
  although it would come in time at N = 16.
- Each carrier keeps three burst contexts at every N, and the total output
  rate is 0.5 symbols a core cycle at every N, so the decoder's acceptance
  (see Throughput and latency) does not depend on N.
- The window buffers are read in groups of four, one group register each,
  and a final select of the group registers. The group is not visible at the
  ports, but the testbench counts records by group to show that every group
  was read.

Configuration words
-------------------

``[31:28]`` is the opcode. Fields not listed are ignored.

==========  ===============  ========================================================================
Code        Name             Action
==========  ===============  ========================================================================
0x0         ``NOP``          none (still takes its carrier's slot)
0x1         ``PLAN_LOW``     ``[27:0]`` go to bits ``[27:0]`` of the plan staging register
0x2         ``PLAN_WRITE``   writes ``{[5:0], staging[27:0]}`` to address ``[15:8]`` of the next plan
0x3         ``PLAN_COMMIT``  commits the next plan with entry count ``[8:0]`` (0 to 256)
0x4         ``ALIGN``        starts a new timeline with L = ``[10:0]`` + 1 (takes no slot)
0x5         ``UW_LOW``       unique word bits ``[15:0]`` = ``[15:0]``
0x6         ``UW_HIGH``      unique word bits ``[31:16]`` = ``[15:0]``
0x7         ``PARAMS``       leak shift x = ``[3:0]``, UW threshold = ``[8:4]``
0x8 to 0xF                   as ``NOP``
==========  ===============  ========================================================================

A configuration word takes effect for the beats that follow it. Configuration
words are also taken before the first ``ALIGN`` after a reset, where no beat
is counted, so a plan, the unique word and ``PARAMS`` can be written before
it. After a core reset the unique word, threshold and x are 0 and both plans
are empty (count 0, not committed).

- x = 0 turns the leak off. x from 1 to 8 sets the tap 1 - 2^-x. Values 9 to 15
  act as 8.
- x is read at every beat, also in a running burst. The ``PARAMS`` beat itself
  still leaks with the old x, and the beats after it with the new one.
- The threshold is 0 to 16 (see Unique-word correlator). Values 17 to 31
  never give a hit.
- The unique word and the threshold are read when a symbol is correlated, so
  a change can reach an active burst part way through (see Unique-word
  correlator).

``ALIGN``
~~~~~~~~~

The beat after an ``ALIGN`` beat is the first counted beat of round 0, with
every carrier's pairing restarted. Every burst context is abandoned, so the
records already sent of an unfinished burst are a prefix of its records. If a
plan is committed at that moment it comes into force at once (see below). After a core reset no beat is counted and
no burst starts until the first ``ALIGN``. A burst in the first superframe after
an ``ALIGN`` must start at symbol 1 or later, because its first symbol may use a
sample of the round before its start.

Frame plan
----------

The bank holds two plans of 256 entries, the plan in force and the next plan.
Configuration writes only the next plan.

=============  ======================================================
Entry bits     Field
=============  ======================================================
``[33:23]``    start symbol s0 in the superframe (0 to L - 1)
``[22:18]``    carrier c
``[17:11]``    preamble length P in symbols (2 to 64)
``[10:0]``     burst length B in symbols (P to 2047, and at least 64)
=============  ======================================================

- A burst occupies rounds r0 to r0 + B - 1, where r0 is the round of its start
  symbol. Its preamble is rounds r0 to r0 + P - 1.
- Entries of a plan are in non-decreasing start order. The scheduler walks the
  plan in force from address 0 up to its count, and takes an entry during the
  round before its start symbol. An entry reached with a start below the symbol
  being fetched is skipped. At most N entries share one start symbol.
- The switch point of superframe f is the start of its round L - 1. There, if a
  plan is committed, the two plans swap roles: the committed plan is in force
  for superframe f + 1 (its start-0 entries are taken during round L - 1), and
  the old plan becomes the next plan, not committed, still holding its entries.
  Without a commit the plan in force repeats.
- A write or commit that arrives before the switch point counts for the next
  superframe. One that arrives at or after it goes to the plan after that.
- A carrier's bursts must not overlap and must follow in start order.
- Each carrier holds three burst contexts. An entry that finds its carrier's
  three contexts full is dropped. With P at most 64, B at least 64 and the
  output port free, three are enough.
- Every entry taken for carrier c gets a burst number, a 3-bit count of the
  entries taken for c since the core reset, starting at 0. A dropped entry
  uses up its number. The walk reaches one entry a cycle, whether it takes it
  or not. It begins two cycles after the round's first counted beat, or, for
  round 0 after an ``ALIGN`` with L above 1, in the cycle after that
  ``ALIGN``. An ``ALIGN`` ends the walk. Entries reached before the
  ``ALIGN``'s cycle keep their numbers, and so does the entry of that cycle
  where the ``ALIGN`` has L = 1. The others are not taken and use none.
- The bank does not check P and B. An entry outside the limits above is taken
  as it is and uses its burst number; its records are not specified. One with
  P = 0 or with B below P never gets estimate 0, so it sends no record and
  frees its context once its last round has passed, and the carrier's other
  bursts keep every rule.

Timing estimate
---------------

For every counted sample beat of a carrier in a round of its burst, the
estimator updates two signed 24-bit accumulators, ``re`` and ``im``. With the
beat's samples (Ia, Qa) and (Ib, Qb), ``e(a) = Ia*Ia + Qa*Qa`` and likewise
``e(b)``, the terms are the squared magnitudes rotated by a quarter symbol per
sample (Oerder and Meyr):

=============  =============  =============
Beat in round  term_re        term_im
=============  =============  =============
first          ``+e(a)``      ``-e(b)``
second         ``-e(a)``      ``+e(b)``
=============  =============  =============

- First beat of round r0: ``acc = term``.
- Other beats of the preamble: ``acc = acc + term``.
- Beats after the preamble, up to the end of the burst:
  ``acc = acc - (acc >>> x) + term`` (with x = 0, ``acc = acc + term``).
  This is the integrating filter with tap 1 - 2^-x of "A new frequency
  estimator applied to burst transmission" (Bergogne, Sehier and Bousquet,
  section I), used here for the timing rather than the frequency estimate.
- ``>>>`` is an arithmetic shift. Sums are taken modulo 2^24. P of at most 64
  and x of at most 8 keep them inside the range.
- Outside its bursts a carrier's accumulators hold. A configuration beat in a
  burst round adds zero terms but still leaks.

Estimates are taken after the second beat of rounds r0 + P - 1 + 128j, for
j = 0, 1, ... while the round is in the burst. Estimate j is the timing offset

    tau_j = -arg(re + i*im) / 2pi, in turns of a symbol, as a 12-bit fraction,

computed exactly as follows. X and Y are ``re`` and ``im`` sign-extended to 26
bits, and z is a 16-bit angle in units of 2^-16 turn.

1. If X < 0: X = -X, Y = -Y, z = 0x8000. Otherwise z = 0.
2. For i = 0 to 11: if Y >= 0, then X, Y = X + (Y >>> i), Y - (X >>> i) and
   z = z + A[i]; otherwise X, Y = X - (Y >>> i), Y + (X >>> i) and z = z - A[i],
   all modulo 2^16 for z.
3. tau = ((-z) mod 2^16) >> 4.

A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5
(round(2^16 atan(2^-i) / 2pi)).

Interpolation
-------------

Symbol k of a burst (k = 0 to B - 1) uses estimate j(k) = 0 for k < P - 1, and
floor((k - P + 1) / 128) otherwise. Its position p_k, in units of 2^-10 sample
and modulo 2^20, is

    p_0 = 4096 * r0 + tau_0
    p_k = p_(k-1) + 4096 + d_k,  d_k = tau_j(k) - tau_j(k-1) as a signed 12-bit value.

So a symbol steps four samples, and a change of estimate moves it by less than
two samples either way, across the wrap of tau in both directions. The sample
index is n = p[19:10] (modulo 1024, i.e. address n >> 2, sample n & 3 of the
word) and the fraction is mu = p[9:0]. The unwrapped index counts from 4 * r0
and is used to tell which round's word holds a sample.

For I and for Q separately, with the samples xm = x[n-1], x0 = x[n],
x1 = x[n+1], x2 = x[n+2] (8-bit signed), the cubic Lagrange interpolant scaled by
6 is evaluated by Horner's rule:

    a3 = -xm + 3*x0 - 3*x1 + x2
    a2 = 3*xm - 6*x0 + 3*x1
    a1 = -2*xm - 3*x0 + 6*x1 - x2
    a0 = 6*x0
    h1 = a2 + ((a3 * mu) >>> 10)
    h2 = a1 + ((h1 * mu) >>> 10)
    y  = a0 + ((h2 * mu) >>> 10)

y fits in 14 bits signed. The hard decision q is 0 for (I >= 0, Q >= 0), 1 for
(I < 0, Q >= 0), 2 for (I < 0, Q < 0) and 3 for (I >= 0, Q < 0).

A symbol is sent only once every word it uses has been written in the burst's
own timeline, so each record is a function of the input stream alone.

Unique-word correlator
----------------------

For k >= 1 the differential decision is dd_k = (q_k - q_(k-1)) mod 4. The unique
word holds 16 differential symbols, uw[j] = UW bits ``[2j+1:2j]``. Symbol k of a
burst is a hit when k >= 16, the threshold is not 0, and the number of j in
0 to 15 with dd_(k-15+j) = uw[j] is at least the threshold. The history
belongs to the burst and starts empty at k = 0.

A threshold of 0 therefore turns the search off. A core reset sets the
threshold to 0, so a bank marks no hit until a ``PARAMS`` word gives it 1 to
16. That word can come before ``ALIGN``. Where it comes after the first
bursts have started, their symbols correlated before it have no hit and the
later ones follow the new threshold, as described below.
Releases 1.0 and 1.1 lack the condition on 0 and mark every symbol from
k = 16 as a hit at a threshold of 0, after a core reset too. Release 1.2 is
the first with the rule above.

Changes during a burst
~~~~~~~~~~~~~~~~~~~~~~

The unique word and the threshold that decide a hit are those in force when
the symbol is correlated. Symbol k is correlated after the beat that
completes the newest word it uses and after the beat that gives its estimate
j(k), and before its record is written into the output FIFO. The time in
between depends on the other bursts and on ``out_ready``, which can hold
issued records in the FIFO and further symbols behind the output credit.
The symbols of one burst are correlated in order of k. When ``PARAMS``,
``UW_LOW`` or ``UW_HIGH`` changes either value while a burst is active:

- every record of the burst takes its hit from one of the settings in force
  while the burst was active;
- a symbol whose newest word or estimate comes from a beat at or after the
  changing word uses the new setting or a later one;
- a record never uses an earlier setting than a record before it in the same
  burst, so the burst switches to a new setting once, at some k, and the
  records before that k keep the old one.

``UW_LOW`` and ``UW_HIGH`` are two words, so a symbol correlated between them
uses a unique word with one half old and one half new.

A burst is active from the round before its start symbol, in which its entry
is taken, until its last record has been transferred at the output port or
the burst is abandoned. A change made while no burst is active reaches every
record of the bursts after it and none of the bursts before it.

Output record
-------------

=============  ======================================================
Bits           Field
=============  ======================================================
``[63:59]``    carrier
``[58]``       first symbol of the burst (k = 0)
``[57]``       last symbol of the burst (k = B - 1)
``[56]``       unique-word hit
``[55:45]``    symbol index k
``[44:33]``    tau_j(k)
``[32:30]``    burst number
``[29:28]``    hard decision q
``[27:14]``    I, y of the I rail (14-bit signed)
``[13:0]``     Q, y of the Q rail
=============  ======================================================

Records of one burst leave in order of k. Records of different bursts may
interleave in any order.

Missing beats
-------------

A carrier misses its second beat in a round when the round's 2N counted beats
hold only one beat of it, or none, because other carriers take third beats.
Its word of that round is then missing, and so is estimate j of a burst when
the carrier misses its second beat in round r0 + P - 1 + 128j. Symbol k uses
the word of round w when one of its samples n - 1 to n + 2 lies in that word.

A burst sends its records in order of k up to its first symbol that uses a
missing word or a missing estimate, and then ends. The records sent are a
prefix of its records, as for a window overrun, and the prefix is empty where
estimate 0 is missing. Every other burst, of the same carrier or another, is
sent in full and as early as if the beat had come, so the latency bound still
holds. When every carrier sends two beats in every round, nothing changes.

In a burst's first P + 127 symbols, where no later estimate has moved them,
symbol k lies at n = 4(r0 + k) + m with m = tau_0 >> 10, so the word of round
r0 + i is first used by symbol i - 1 when m is 2 or 3, and by symbol i when m
is 0 or 1. The outcome of a missing second beat of carrier c in round r:

==========================================  =====================================================
Round r                                     Outcome
==========================================  =====================================================
Outside every burst of c, and no symbol     None.
of an earlier burst uses its word
Round before a burst starts (r0 - 1)        Symbol 0 uses that word when m is 0, so the burst
                                            sends no record. With m of 1 to 3 it is sent in full.
Preamble round r0 + i, i < P - 1            Estimate 0 is formed without the missing beat's
                                            terms. The burst ends before the first symbol that
                                            uses word r0 + i.
Last preamble round (r0 + P - 1)            Estimate 0 is missing: no record.
Round of a later estimate                   Estimate j is missing: the burst ends at symbol
(r0 + P - 1 + 128j, j >= 1)                 P - 1 + 128j, or earlier at the first symbol that
                                            uses the missing word.
Payload round                               The burst ends before the first symbol that uses the
                                            missing word.
After the burst (r0 + B or later)           The burst ends before its first symbol that uses
                                            the word, if any. Its last symbols use the word of
                                            round r0 + B when they lie far enough ahead.
Twice in one burst                          The first missing word or estimate that the burst
                                            reaches decides. Later ones change nothing.
==========================================  =====================================================

A burst that ends early frees its context once its last round has passed, so
the carrier's next burst may start at r0 + B, as usual, and is sent in full.
A round may hold missing beats of several carriers. Each carrier's bursts
follow the rule on their own.

Throughput and latency
----------------------

- The bank takes two samples a cycle without stalling and, with ``out_ready``
  high, sends every record of a fully booked plan, on average one symbol every
  two core cycles. The decoder side must accept records at that rate on
  average over every 300 ``dec_clk`` cycles: 528 M records/s at 1.056 GHz and 600 M records/s in the 1.2 GHz
  grade, which is 70.4% and 80% of the ``dec_clk`` cycles at 750 MHz. A
  decoder that accepts less fills the FIFO and holds back issue, and a burst
  that falls 128 rounds behind its carrier's newest word is abandoned (Window
  overrun below).
- The first record of a burst is written into the output FIFO at most 32 core
  cycles after the last beat of its preamble is at the input port, when no other
  burst is waiting.
- A record written into an empty FIFO is at ``out_valid`` from the fourth
  ``dec_clk`` edge after the write, or the fifth where the pointer resolves
  late in its synchronizer.
- Symbols are issued against output credit: the FIFO holds 128 records and the
  output registers two more, and no symbol is issued for which no FIFO entry
  is sure to be free. A full FIFO therefore never drops a record.

Cases where requests meet
-------------------------

==============================================  ================================================
Case                                            Outcome
==============================================  ================================================
Window read and ingress write to one buffer     Never issued: the write is known a cycle ahead,
in one cycle                                    and the scheduler issues another carrier or none.
One carrier on consecutive beats                Both beats count; the accumulator bypass makes
                                                the second see the first.
Plan write or commit inside the prefetch lead   Counts for the superframe after next (see
(at or after the switch point)                  Frame plan).
Configuration beat for a carrier with an        The beat's two samples are zero in that
active burst                                    carrier's word and estimate.
``PARAMS``, ``UW_LOW`` or ``UW_HIGH`` while a   Each record's hit uses the values in force
burst is active                                 when its symbol is correlated, so the burst
                                                switches once, at some k (see Changes
                                                during a burst). x changes from the next
                                                beat on.
Several carriers ready in one cycle             Round robin over carriers; order between bursts
                                                is free.
FIFO full                                       No issue until credit returns; nothing is lost.
Window overrun                                  A burst whose next symbol would use a word 128
                                                or more rounds older than its carrier's newest
                                                word is abandoned: its remaining records are
                                                not sent, so the records sent are a prefix.
Fourth burst of one carrier                     Entry dropped (three contexts).
A carrier misses its second beat                Bursts that use the missing word or estimate
                                                end before the first symbol that uses it; the
                                                rest are sent in full (see Missing beats).
==============================================  ================================================

Resets
------

Both resets are asynchronous at the port, synchronized in their own domain by
two flops and applied synchronously. Each must be held low for at least 4
cycles of its own clock. At power-up both must be low together for at least 8
``dec_clk`` cycles, so that the two sides of the output FIFO start from a known
handshake. Both clocks must run during a reset and for 24 ``dec_clk`` cycles
after the later one ends, which covers the handshake between the FIFO's sides.
A pin that changes within the setup or hold window of its clock's edge may
count at that edge or the next, so each count below may be one edge later.

- Core reset alone: every plan, context, accumulator and configuration value is
  cleared, and the bank waits for ``ALIGN``. The output FIFO is emptied on both
  sides, and records not yet read are lost. Beats sampled at the first two
  rising edges of ``core_clk`` at which ``core_rst_n`` is high are dropped; the
  beat at the third is the first one accepted.
- Decoder reset alone: the output FIFO is emptied on both sides. The core keeps
  running; records that reach the FIFO before the handshake between the two
  sides ends are dropped, and later ones are delivered.
- ``out_valid`` is 0 in every ``dec_clk`` cycle in which the decoder side's
  synchronized reset is active, from the second rising edge at which
  ``dec_rst_n`` is low, so no record leaves while the read side is in reset.
- After a core reset, ``out_valid`` falls once the handshake request has
  crossed, at most 5 ``dec_clk`` edges after the core side's synchronized reset
  is active, or 6 where the request resolves late in its synchronizer. Records
  already in the FIFO may still be read until then, and a record can still be
  transferred at the last of those edges.
- In both cases ``out_valid`` then stays 0 until a record written after the
  handshake arrives, and a record from before the handshake is never sent after
  it. The first transfer can happen at the first ``dec_clk`` edge where
  ``out_valid`` is 1.

Scan
----

``scan_en`` = 1 shifts the 16 chains, ``scan_in[i]`` to ``scan_out[i]``, with both
clocks at 10 ns. Chains 0 to 14 hold ``core_clk`` registers and chain 15 the
``dec_clk`` registers. In functional mode ``scan_en`` is 0 and ``scan_out`` is
not specified.
