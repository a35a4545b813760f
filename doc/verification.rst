Verification
============

fortepiano-ifc is checked against a bit-exact reference model in Python
(``model/ifc_model.py``). A stimulus generator, written once in Python
(``model/stimulus.py``) and once in SystemVerilog inside the testbench, turns a
seed and a short case description into residual vectors and channel beats.
The model turns the same data into the expected result words, which are kept
with each case in ``tests/cases/``. The testbench drives the data into
``fortepiano_ifc``, reads every PRG back through the lookup port and compares
the words bit for bit. Because expected words come from files, the testbench
never runs the model and the model never sees the RTL.

Reference model
---------------

The model follows the arithmetic of the specification step by step in plain
Python integers, with no floating point anywhere. Its entry points are the
units of the datapath, so an RTL engineer can check one unit at a time.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Function
     - Result
   * - ``unpack_vector(word96)``, ``pack_vector(vector)``
     - four (I, Q) pairs from a 96-bit beat, and back
   * - ``outer_terms(y)``
     - the 16 terms of one vector, in field order k
   * - ``cov_update(C, sums16, symbol)``
     - the covariance fields after one symbol (``C`` is ``None`` in symbol 0)
   * - ``rot(x, y, k)``
     - (x, y) times ``u^k``, odd codes rounded down
   * - ``project(C16, H, rank2_threshold)``
     - winner ``index`` and ``rank`` (1 or 2), ``d``, ``dnorm2``, ``T``, the
       scaled ``Ts``, ``P``, ``G`` (upper triangles), the 32 raw rank-1 ``n``
       and ``g``, u, v, d and both shifts of each of the 16 pairs, the cut
       trace ``trace_cut`` and the outcome of each rank test
   * - ``moment_terms(d, y)``
     - ((m2, e2), (m4, e4)) of one vector
   * - ``acc_add((A, E), (m, e))``
     - the accumulator after one term
   * - ``classify(A2, E2, A4, E4, dnorm2, N, thresholds)``
     - ``cls``, ``kq``, ``power``, ``k7`` and the 34-bit ``word`` (the
       keywords ``index`` and ``rank`` fill their fields)
   * - ``carrier_slot(symbols, channels, prg_count, half_last)``
     - the result words of one clean slot of one carrier
   * - ``BlockModel``
     - read side, filled flags and counts of the result banks, and the word
       that a lookup returns

The diagonal term of a score uses the real part of ``P[b][b]``, since the
rounding of ``T'`` leaves a small imaginary part there. The layer channels
``h1`` and ``h2`` reach -9,888 to 9,886 with a full-scale H, which is why they
have 15 bits. The cases draw H with ``hshift`` 1, which bounds them to -4,944
to 4,942 on random channels and channels on a beam and to about 5,800 in
magnitude between the beams (``between_beams`` reaches 4,679), so full-scale
H is covered only by the projection's unit runs.

Stimulus generator
------------------

The testbench must reproduce the Python generator draw for draw. Every number
below is an integer, ``>>>`` is an arithmetic shift right and ``%`` is taken
on the unsigned 32-bit value.

Random numbers
~~~~~~~~~~~~~~

The generator is xorshift32 on a 32-bit state x. A call updates x in three
steps and returns the new x:

.. code-block:: text

   x = x ^ ((x << 13) mod 2^32)
   x = x ^ (x >> 17)
   x = x ^ ((x << 5) mod 2^32)

Carrier c of a case with seed S has its own data stream, which starts at

.. code-block:: text

   x = (S * 2654435761 + 1013904223 * (c + 1)) mod 2^32

and at x = 1 if that gives 0. The stream carries every data draw of that
carrier, over all slots of the case, in the order given below. Gaps between
beats, the position of channel beats and any other timing come from other
streams of the testbench, so the data never depends on timing.

Two draws are built on the stream:

* ``rs(n)`` takes the top n bits of the next value as an n-bit two's
  complement number, that is ``next() >> (32 - n)`` sign-extended from bit
  n - 1,
* ``rnd(k)`` is ``next() % k``.

Slot draws
~~~~~~~~~~

At the start of each slot the generator draws every PRG of the carrier,
p = 0 to ``prg_count - 1`` in order. For each PRG:

1. H[a][b] for a = 0 to 3 (outer loop) and b = 0 to 3 (inner loop), first
   ``re = rs(12) >>> hshift`` and then ``im = rs(12) >>> hshift``. When the
   carrier's ``channel`` is 1, H has rank 1 instead: the response
   ``h_a = (rs(12) >>> hshift, rs(12) >>> hshift)`` for a = 0 to 3, then a
   beam ``rnd(32)`` with codes ``k_b`` as a rank-1 hypothesis, and
   ``H[a][b] = rot(h_a, -k_b)``. When ``channel`` is 2, the same response
   is followed by three port phases ``p_b = rnd(32)`` for b = 1 to 3, with
   ``p_0 = 0``, and H[a][b] is h_a turned by ``-2 pi p_b / 32``. With
   ``c_k = round(256 cos(2 pi k / 32))`` and ``s_k = c_((k + 24) mod 32)``,
   that is ``((x c + y s) >>> 8, (y c - x s) >>> 8)`` for ``h_a = (x, y)``,
   c and s of ``p_b``. Such a channel has rank 1 with its port response
   mostly between the codebook's beams. When
   ``diag`` is above 0, rows 2 and 3 of H are then set to zero.
2. The rank, ``1 + rnd(2)`` when the case's rank is 0 (random), else the
   case's rank. No draw is made for a fixed rank.
3. The modulation, ``rnd(4)`` when the case's modulation is 4 (random), else
   the case's modulation. Codes are 0 for QPSK, 1 for 16QAM, 2 for 64QAM and 3
   for 256QAM.
4. The hypothesis index, ``rnd(32)`` for rank 1 or ``32 + rnd(16)`` for rank
   2. The layer phase codes ``k_l,b`` of the index are those of the
   specification (Arithmetic, Codebook).

Vector draws
~~~~~~~~~~~~

After the PRG draws come the residual vectors of the slot in stream order:
symbols 0 to 13, within a symbol PRGs 0 to ``prg_count - 1``, within a PRG
vectors 0 to 23 (0 to 11 in the last PRG when ``half_last`` is set). Each
vector is drawn with its PRG's H, rank, modulation and index:

1. For each layer l below the rank, with ``L = [2, 4, 8, 16][mod]`` and
   ``K = [105, 35, 15, 7][mod]``, the symbol ``sI = (2*rnd(L) - (L - 1)) * K``
   and then ``sQ`` in the same way. The layer value is ``x_l = (sI, sQ)``.
2. Port b carries ``q_b = sum over l of rot(x_l, k_l,b)``, with rot as in the
   specification (Arithmetic, Rotation), so odd codes round down.
3. Antenna a, before noise:

   .. code-block:: text

      re_a = (sum over b of Hre[a][b]*qre_b - Him[a][b]*qim_b) >>> yshift
      im_a = (sum over b of Hre[a][b]*qim_b + Him[a][b]*qre_b) >>> yshift

4. When ``namp`` is above 0, noise is added in antenna order, re before im:
   ``re_a += rnd(2*namp + 1) - namp`` and ``im_a += rnd(2*namp + 1) - namp``.
   No draw is made when ``namp`` is 0.
5. Each component is saturated to -2048 to 2047 and the vector is packed as in
   the specification (Arithmetic, Vectors).

When ``diag`` is above 0 the residual is synthetic and no vector draws are
made. Vector v of a PRG (v = 0 to 23) holds (``diag``, 0) on antenna v mod 2,
(``a3re``, ``a3im``) on antenna 3 and zero elsewhere. Antennas 0 and 1 then
give R a diagonal of equal entries on the two antennas that the channel
reaches, and antenna 3 adds to the trace of R and to nothing that a score
reads.

The channel beats of a slot are the H drawn at its start. Beat b of PRG p is
column b, ``{H[3][b], H[2][b], H[1][b], H[0][b]}`` packed like a vector, and
the burst runs p = 0 to ``prg_count - 1``, b = 0 to 3, with TLAST on its last
beat.

As a check, seed 1 and carrier 0 give the start state 0xDAA66D10, and the
first three calls return 0xF788B4D2, 0xC3420F3B and 0xD600E349.

Case files
----------

Each case in ``tests/cases/`` is a pair of files, both readable with
``$readmemh``. The first line of each is a comment (``//``) that names the
command which generated it. ``<case>.cfg`` holds 55 numbers of 32 bits, one
per line:

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Word
     - Name
     - Meaning
   * - 0
     - ``seed``
     - seed S of the data streams
   * - 1
     - ``slots``
     - clean slots sent on every carrier with traffic
   * - 2 + 8c
     - ``prg_count``
     - PRGs per burst, 1 to 137, or 0 for no traffic
   * - 3 + 8c
     - ``half_last``
     - 1 when the last PRG has 12 vectors
   * - 4 + 8c
     - ``rank``
     - 1, 2, or 0 for a random rank per PRG
   * - 5 + 8c
     - ``modulation``
     - 0 to 3, or 4 for a random modulation per PRG
   * - 6 + 8c
     - ``hshift``
     - right shift of the drawn H
   * - 7 + 8c
     - ``yshift``
     - right shift of the antenna sums
   * - 8 + 8c
     - ``namp``
     - noise amplitude, 0 for none
   * - 9 + 8c
     - ``enabled``
     - carrier enable bit in ``CTRL``
   * - 34 to 37
     - ``t1`` to ``t4``
     - ``KAPPA_THRESHOLD`` values, Q2.14
   * - 38
     - ``rank2``
     - ``RANK2_THRESHOLD``
   * - 39 + c
     - ``diag``
     - amplitude of the synthetic residual, 0 for drawn vectors
   * - 43 + c
     - ``a3re``
     - real part of antenna 3 in the synthetic residual
   * - 47 + c
     - ``a3im``
     - imaginary part of antenna 3 in the synthetic residual
   * - 51 + c
     - ``channel``
     - 0 for a random H, 1 for a rank-1 H on a beam, 2 for a rank-1 H
       between the beams

A carrier with ``enabled`` 1 and ``prg_count`` 0 is enabled but gets no
traffic. The testbench writes ``CARRIER_CFG`` with ``prg_count`` and
``half_last`` of every carrier with traffic before its first slot.

``<case>.hex`` holds the expected lookup words, 34 bits each in hex, one per
line. They are ordered by slot, then by carrier (only carriers with traffic),
then by PRG (0 to ``prg_count - 1``), so a testbench finds the words of slot
s and carrier c after those of all earlier slots and carriers.

A case lists clean slots only. When a run corrupts, aborts or resets a slot,
that slot's data must come from a stream of the testbench and never from the
carrier's data stream, so the clean slots before and after it keep the words
in the file wherever the testbench puts the fault.

Cases
-----

All cases but ``rank2_zero`` use the default thresholds, and all but ``tiny_channel``,
``tiny_ranks``, ``tiny_layers``, ``tiny_cross``, ``faint_residual``, ``weak_pair``,
``near_noise``, ``noise_tie``, ``rank1_channel``, ``guard_edges``,
``guard_corners`` and ``between_beams`` use ``hshift`` 1 and ``yshift`` 9.
Only ``rank1_channel``, ``guard_edges``, ``guard_corners`` and
``between_beams`` have rank-1 channels. No component of any case exceeds
1,579, so nothing saturates. Vectors arrive at one every four cycles, so a
slot of a carrier lasts at least ``14 * 4 * vectors per burst`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 8 40 10 12

   * - Case
     - Slots
     - Carriers
     - Words
     - Cycles per slot
   * - ``workload``
     - 1
     - all four at 137 PRGs with ``half_last``, random rank and modulation,
       ``namp`` 16
     - 548
     - 183,456
   * - ``one_carrier``
     - 1
     - carrier 0 as in ``workload`` (same seed, so the same 137 words), carriers
       1 to 3 enabled with no traffic
     - 137
     - 183,456
   * - ``idle``
     - 0
     - all four enabled with no traffic
     - 0
     - 0
   * - ``small_counts``
     - 3
     - ``prg_count`` 1, 3 with ``half_last``, 1 with ``half_last`` and 3,
       random rank and modulation, ``namp`` 8
     - 24
     - 4,032
   * - ``sweep_rank1``
     - 1
     - carrier c sends modulation c at rank 1, 8 PRGs (carrier 1 with
       ``half_last``), ``namp`` 2
     - 32
     - 10,752
   * - ``sweep_rank2``
     - 1
     - the same at rank 2 (carrier 2 with ``half_last``)
     - 32
     - 10,752
   * - ``tiny_channel``
     - 1
     - carrier 0 alone at 5 PRGs, rank-1 QPSK with ``hshift`` 11 (H entries
       of -1 and 0), ``yshift`` 0 and no noise, carriers 1 to 3 enabled with
       no traffic
     - 5
     - 6,720
   * - ``tiny_ranks``
     - 1
     - carrier 0 alone at 2 PRGs, random rank and modulation with ``hshift``
       11, ``yshift`` 0 and no noise, carriers 1 to 3 enabled with no traffic
     - 2
     - 2,688
   * - ``tiny_layers``
     - 1
     - all four at 8 PRGs, with the channel and settings of ``tiny_ranks``
     - 32
     - 10,752
   * - ``tiny_cross``
     - 1
     - as ``tiny_layers``, with another seed
     - 32
     - 10,752
   * - ``faint_residual``
     - 1
     - carrier 0 alone at 2 PRGs, random rank and modulation with ``hshift``
       9, ``yshift`` 12 and no noise, carriers 1 to 3 enabled with no traffic
     - 2
     - 2,688
   * - ``long_carry``
     - 1
     - carrier 0 alone at 2 PRGs, random rank and modulation, ``namp`` 8,
       carriers 1 to 3 enabled with no traffic
     - 2
     - 2,688
   * - ``weak_pair``
     - 1
     - carrier 0 alone at 4 PRGs, rank 2 at ``yshift`` 15 with random
       modulation and ``namp`` 16, carriers 1 to 3 enabled with no traffic
     - 4
     - 5,376
   * - ``near_noise``
     - 1
     - 8 PRGs a carrier, random modulation with ``namp`` 16, rank 1 at
       ``yshift`` 12 and 15 on carriers 0 and 1, rank 2 at ``yshift`` 12
       and 13 on carriers 2 and 3
     - 32
     - 10,752
   * - ``noise_tie``
     - 1
     - carrier 0 alone at 1 PRG, the synthetic residual with ``diag`` 480 and
       antenna 3 at (340, 25), H of rank 2 from ``hshift`` 1, carriers 1 to 3
       enabled with no traffic
     - 1
     - 1,344
   * - ``rank1_channel``
     - 1
     - 8 PRGs a carrier on rank-1 channels, rank 1 and rank 2 with ``namp``
       2 on carriers 0 and 1, rank 1 at ``yshift`` 11 with ``namp`` 16 on
       carrier 2, random rank and modulation with ``namp`` 8 on carrier 3
     - 32
     - 10,752
   * - ``guard_edges``
     - 1
     - 8 PRGs a carrier, random rank and modulation, a rank-1 channel on a
       beam with ``hshift`` 8 and ``yshift`` 3 on carrier 0, rank-1 channels
       between the beams with ``hshift`` 1, 4 and 6 and ``yshift`` 9, 6 and
       4 on carriers 1 to 3, ``namp`` 1 or 2
     - 32
     - 10,752
   * - ``guard_corners``
     - 1
     - 8 PRGs a carrier, random rank and modulation on rank-1 channels
       without noise, ``hshift`` 3 and ``yshift`` 14 on carriers 0 and 2,
       ``hshift`` 9 and ``yshift`` 2 on carriers 1 and 3
     - 32
     - 10,752
   * - ``between_beams``
     - 1
     - 8 PRGs a carrier on rank-1 channels between the beams, rank 1 with
       ``namp`` 2 on carrier 0, rank-1 QPSK without noise on carrier 1,
       rank 1 at ``yshift`` 10 with ``namp`` 8 on carrier 2, random rank and
       modulation with ``namp`` 8 on carrier 3
     - 32
     - 10,752
   * - ``errors``
     - 3
     - ``prg_count`` 2, 4 with ``half_last``, 3 and 5, random rank and
       modulation, ``namp`` 8
     - 42
     - 6,720
   * - ``late_channel``
     - 2
     - ``prg_count`` 6 on every carrier (carrier 2 with ``half_last``), random
       rank and modulation, ``namp`` 8
     - 48
     - 8,064
   * - ``rank2_zero``
     - 3
     - the data of ``small_counts`` at ``RANK2_THRESHOLD`` 0
     - 24
     - 4,032

The ``rank2_zero`` case gives the words of ``small_counts`` for slots sent
after the rank threshold has been set to 0. Three words differ, all on
carrier 1 and all in rank: PRGs 0 and 1 of slot 0 and PRG 1 of slot 1. A
threshold of 31 changes no word of ``small_counts``, ``errors`` or
``late_channel``, so 0 is the setting that shows which slot a write counts
for.

The ``tiny_channel`` case is there for two exact corners that random cases
almost never reach. Its small channel makes scores and powers small exact
numbers, and its seed was picked so that PRG 1's power ``p`` has no bits
below its 10-bit fraction, so the classifier's division ends with a remainder
of zero, and so that in PRG 0 rank-1 hypotheses 6 and 15 have the same cut n
and g, so the lower index must win the tie.

Two more small cases hold corners of the score arithmetic. In ``tiny_ranks``
the same tiny channel carries a random rank, so every rank-1 n and g stays
below 2^12 and no pair term is shifted by its cut. A rounding step of 1 in an
odd rotation or in a cross form then moves the winner, some g fall below 1
and are clamped, and PRG 0 wins at rank 2 and PRG 1 at rank 1. The
``tiny_layers`` case puts the same small terms on every carrier, since each
carrier has its own score unit, and in its PRG 4 of carrier 0 the two layers
of the best rank-1 pair (hypotheses 6 and 20) have the same cut n and g, so
the tie is settled inside the pair. ``tiny_cross`` takes seed 0x33D, at
which the imaginary part of a pair's cross term settles at least one PRG of
every carrier, so a lost sign of that part shows wherever the carrier. In ``faint_residual`` the
antenna sums are shifted by 12, which leaves residual components of -1 and 0.
Every diagonal covariance field is then 0, T' rounds down to -1 wherever T is
slightly negative, and the diagonal of P has entries of both signs. In PRGs 0
and 1, P[0][0] and P[1][1] have opposite signs and a negative sum, while the
scores still pick a hypothesis other than 0, which is the one that wins when
every n is clamped to 0.

Two more cases on carrier 0 hold corners of single adders. In PRG 0 of
``long_carry`` one add of the M2 accumulator carries out of bits 0 to 4
through every one of bits 5 to 20 of the aligned operands, so the carry
crosses 16 bits in the last level of the accumulator's prefix adder. A random
add holds such a chain about once in 130,000 adds. ``weak_pair`` has a weak
rank-2 interferer that the noise test reads as rank 1. In its PRG 0 the best
rank-1 hypothesis (21) and the other layer of its pair (7) score within 0.3%
of each other, so the compare inside the pair ends on a small difference of
its two cross products, and that pair decides the result.

The ``near_noise`` case puts the interferer close to the noise, where the
pair of a rank-1 interferer passes the ratio test because its smaller
eigenvalue is the noise. The noise test overrules the ratio test in 15 of
its 32 PRGs. On carrier 1, at ``yshift`` 15, the interferer is below the
noise, so each compare of the noise test decides at least once and two PRGs
still read as rank 2. Carriers 2 and 3 keep rank 2 in 14 of 16 PRGs.

In ``noise_tie`` the noise test's product compare passes by the smallest
step it can take. With a residual of equal power on the two antennas that H
reaches, P is G scaled, up to the rounding of T', so every pair's two
eigenvalues are nearly equal and d v 2^30 comes close to the peak of
(2a - b)(b - a), which lies at b = 1.5a. The constant on antenna 3 raises the
trace alone and puts b one of a's steps below 1.5a, with q = 1273 against
a' = 2548. In the compare's units x then exceeds y by 80,
out of a y of about 2^27, and the product of q normalized and a' - q has
bits 1 and 2 set. The seed and the two settings of antenna 3 were found by a
search with the model in the loop over the generator's seeds and
``diag``, stepping the trace's cut and solving for ``a3re`` and ``a3im``.

For a first check of a generator port, the ``workload`` stream of carrier 0
starts at 0x27A8A45F. Its PRG 0 is rank 2, 16QAM, index 46, its first channel
beat is 0xF25E1609A2D9FA5E8F1972BA and its first residual vector is
0x10EF1BFA6018F801C8E88F00.

The cases are rebuilt with ``python3 model/make_cases.py``, which takes about
10 s on two processes.

Testbench runs
--------------

Every run checks the port rules of the interface at all times: no TREADY while
a carrier is in reset, a lookup response exactly four cycles after the
request, zero response data in every other cycle, and the AXI4-Lite
handshakes. Where data flows, every PRG of every carrier with traffic is looked
up after each slot and compared with the case file. The review column names
the rows of the design review that the run covers.

.. list-table::
   :header-rows: 1
   :widths: 14 16 52 18

   * - Run
     - Case
     - Covers
     - Review
   * - workload
     - ``workload``
     - full rate on four carriers, every channel beat inside its PRG's
       symbol 3 interval, PRG interval at most 96 cycles, activity for full
       load
     - S1, S5
   * - idle
     - ``idle``
     - every carrier enabled and asleep, no SRAM enabled, activity for idle
     -
   * - one_carrier
     - ``one_carrier``
     - carrier 0 at full load while the others sleep, with both
       ``KAPPA_THRESHOLD`` registers written to zero in symbol 10, which the
       slot must not see
     -
   * - resets
     - ``small_counts``
     - ``rst_n``, ``axi_rst_n`` and both at their minimum length, from a
       random start (below), in mid traffic and in each cycle of an AXI
       transfer, an access in the first cycle after each reset, clean slots
       afterwards
     - R2
   * - errors
     - ``errors``, ``small_counts``
     - wrong TUSER in symbol 1, residual TLAST in mid symbol 3, an error in
       symbol 7 after the channel TLAST, an early channel TLAST, a one-beat
       channel burst with TLAST that waits with TREADY low from the cycle
       after the slot's first beat until the channel opens, each followed
       by clean slots, ``ERROR`` bits and W1C, then W1C writes of ``ERROR``
       raced against one-beat bad slots on all carriers (see below), then
       the discard cases 1a to 1f, S2, 5a to 5d and 6a to 6d on carrier 0
       at one PRG (below)
     - R3, S2
   * - late_channel
     - ``late_channel``
     - channel burst after the symbol 3 residual burst, so symbol 4 stalls,
       then a clean slot whose channel burst is offered from the cycle after
       its first beat, then a slot found bad in symbol 3 after PRG 0's
       projection, followed by a clean slot whose channel burst comes 300
       cycles late (case 2)
     - R1, S5
   * - small_counts
     - ``small_counts``, ``weak_pair``
     - back-to-back bursts at ``prg_count`` 1 and 3, moment unit waiting for
       the winner, forwarding of the same word, half PRGs, then ``weak_pair``
       on carrier 0 with gaps between beats, where a direction write meets an
       ingest write at the bank
     - R1, R6
   * - modulations
     - ``sweep_rank1``, ``sweep_rank2``, ``tiny_channel``, ``tiny_ranks``,
       ``tiny_layers``, ``tiny_cross``, ``faint_residual``, ``long_carry``,
       ``weak_pair``,
       ``near_noise``, ``noise_tie``, ``rank1_channel``, ``guard_edges``,
       ``guard_corners``, ``between_beams``
     - each modulation at rank 1 and rank 2, rank-2 direction, a tie of
       scores and an exact power quotient, the ``tiny_channel`` slot sent
       twice so that each PRG passes through both divider lanes, then
       ``tiny_ranks`` on carrier 0, ``tiny_layers`` and ``tiny_cross`` on
       all four,
       ``faint_residual``, ``long_carry`` and ``weak_pair`` on carrier 0,
       ``near_noise`` and ``noise_tie`` for the noise test of the rank rule,
       and ``rank1_channel``, ``guard_edges``, ``guard_corners`` and
       ``between_beams`` for the guards
     - R5, S3, S4
   * - disable
     - ``small_counts``
     - a carrier disabled mid-slot (TREADY low, lookups zero), re-enabled,
       then a clean slot
     - R2, R4
   * - lookups
     - ``small_counts``
     - lookups before the first slot, beyond the count, after a count change,
       across the flip, one every cycle
     - R4
   * - sleep
     - ``small_counts``
     - sleep between slots, wake-up on TVALID, then a TVALID on either
       stream at each edge around the handshake (below)
     -
   * - registers
     - none, then ``small_counts`` and ``rank2_zero``
     - reset values, read and write, W1C, ``SLVERR``, write and read of one
       register at the same edge, then ``KAPPA_THRESHOLD`` written during a
       slot (case 3) and configuration writes timed against the first beat
       of a slot (case 4)
     -

A run that starts a case starts every carrier's data stream at the case's
start state. A slot sent at a count other than the case's is not a clean slot
of the case, so its data follows the rule for faulty slots above.

The errors run ends by racing W1C writes of ``ERROR`` against fresh errors. A
symbol-0 beat with TLAST is a bad slot of one beat, so it raises its carrier's
error bit a fixed time after it is taken. The four carriers get such a beat in
four successive cycles, and in each of eight rounds the write of 0xF to
``ERROR`` starts one ``axi_clk`` cycle later, with a read of ``ERROR`` taken
in the ``axi_clk`` cycle after the write. The clear is done by then, so a bit
that this read shows set was set after the clear and must still read set
40 cycles later. The first round must end with all four bits set and the last
with none, which shows that the rounds straddle the clear.

Discards and configuration writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These cases check that a discard takes exactly the bad slot's own channel
burst and that a slot keeps the configuration of its symbol 0. The discard
cases run on carrier 0 of ``small_counts`` at one PRG, with the other
carriers enabled and idle. Slots are sent back to back, and every clean slot
must complete with the words of the case, so it must have run on its own H.
``ERROR`` is cleared once the bad slot has been judged, and must read 0 after
the clean slots. A channel burst called early below is offered from the cycle
after the pins take its slot's first residual beat, the earliest that the
interface allows, and its TVALID stays high until the whole burst is taken.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Case
     - Slots
   * - 1a
     - a clean slot, slot A whose four channel beats all have TLAST low, then
       clean B and C, C's channel burst early
   * - 1b
     - a clean slot, a burst of one beat with TUSER 0 and TLAST and no
       channel burst, then clean B and C, C's channel burst early
   * - 1c
     - slot A without TLAST on the last beat of symbol 13, then B, C and D.
       The drop runs to the end of B's symbol 0, so B is lost without a
       result, and C and D must complete. D's channel burst is early
   * - 1d
     - a clean slot, slot B whose first beat carries TUSER 1, then clean C
       and D
   * - 1e
     - clean A, B and C, with ``rst_n`` low for 4 cycles in A's symbol 6. The
       source then sends the rest of A, which must raise the error bit and be
       dropped
   * - 1f
     - carrier 0 disabled and enabled, then a burst of three beats with
       TUSER 5 and TLAST on the third, then clean B and C
   * - S2
     - an error in symbol 7 after the channel TLAST, then a clean slot whose
       channel burst is early
   * - 5a
     - clean A, B and C, B's and C's channel bursts early. A's channel beat b
       is offered when residual beat 6b of its symbol 3 is taken, so its
       TLAST is taken before beat 19, which the bench checks. ``rst_n`` is
       low for 4 cycles from right after the pins take beat 19 of A's
       symbol 3, and in a second round beat 22. The source then sends the
       rest of A, which must raise the error bit and be dropped
   * - 5b
     - a clean slot, then a burst of one beat with TUSER 3 and TLAST and no
       channel burst, then clean B and C with early channel bursts. The same
       follows with a burst of 24 beats with TUSER 3
   * - 5c
     - slot A whose four channel beats all have TLAST low, offered as in 5a,
       then clean B and C with early channel bursts
   * - 5d
     - a clean slot, then a clean slot whose channel burst is early, with no
       discard
   * - 6a
     - slot A with a late channel burst (D = 200, see below) whose beat 1
       of symbol 4 carries TUSER 0 with TLAST low, then clean B and C. Two more
       rounds put the bad beat on beat 3 and on beat 6. A's burst must be
       taken, and A is discarded at the bad beat
   * - 6b
     - slot A with a late channel burst whose last beat of symbol 3 carries
       TUSER 0 with its TLAST (D = 0, 20 and 100), or whose first beat of
       symbol 4 carries TUSER 0 (D = 20 and 100), then clean B, C and D. A's
       burst must be dropped in A's own window
   * - 6c
     - slot A with a late channel burst (D = 100) cut by ``rst_n`` at its
       minimum length, once the pins have taken A's first beat of symbol 4
       and, in two more rounds, after one and after two of A's channel beats.
       The same three rounds follow with carrier 0 disabled for 100 cycles in
       place of the reset. The source then sends the rest of A, residual and
       channel, which must raise the error bit and be dropped, and clean B
       and C follow
   * - 6d
     - slot A whose beat 5 of symbol 1 carries TUSER 2, with its channel
       burst early, then clean B and C. A is dropped from the bad beat while
       its burst is on offer, and the burst must wait with TREADY low until
       A's first beat of symbol 3 and then be dropped

In cases 5a to 5c a drop window is open, with no channel TLAST to come, when
the pins take B's first beat. The rest of A after the reset and the bursts
with TUSER 3 open it at their symbol 3 beats, and in 5c A is found bad at its
channel beat 3. Every channel beat taken after that edge belongs to B, so B
must keep its early burst and complete on its own H.

Cases 6a to 6c start the sources over at slot 0. Slot A's channel burst is
late: its beat 0 is offered D cycles after the pins take the last beat of A's
symbol 3, and the other beats follow back to back. Every clean slot offers
channel beat b when residual beat 6b of its symbol 3 is taken. In 6a and 6b a
burst that starts with TUSER 0 reaches the pins before A's channel burst, so
the window must stay open for A's burst, and B must neither wait for that
burst nor take it. In 6c A's channel beats are offered 12 cycles apart around
``rst_n`` and 24 cycles apart around the disable, so that the carrier is held
between two of them and the next beat is offered while it is held. The bench
fails a round in which the carrier took more or fewer of A's beats before it
was held. The rest of A's burst must then be dropped before B's first beat.

The source keeps a channel burst that is not taken on offer, as a stream
source must, and holds the next slot's first residual beat until every
earlier burst has been taken, as the interface requires. A carrier that never
takes a burst therefore leaves the next slot stuck. A burst that is still
pending when the next slot opens its own fails the run, and so does one left
at the end of a case. The source also fails a run when it offers a channel
burst before the cycle after the pins took its slot's first residual beat,
when it offers a slot's first residual beat while a channel beat of an
earlier slot has not been taken, and when a channel beat is taken before its
slot's first beat of symbol 3 or after the pins took a later slot's first
beat. A slot whose source takes no
beat for 1,000 cycles is failed as stuck. The bench then disables and enables
the carrier and drops the source's slot and channel bursts, so the later
cases still run. After a case has failed, the bench takes ``SLOT_COUNT`` and
the read side from the design and clears ``ERROR``, so that the next case is
judged on its own.

Case 2 runs on all four carriers of ``late_channel``. Slot B is found bad in
symbol 3 after PRG 0 has been projected, by a channel TLAST on beat 27
instead of 23 on carriers 0 and 2, and by a TUSER of 4 on beat 120 of symbol
3 on carriers 1 and 3. Every PRG of the clean slot C after it must match the
case, although C's symbol 4 waits 300 cycles for its channel burst.

Case 3 writes 0 to both ``KAPPA_THRESHOLD`` registers in symbol 10 of
carrier 0's slot, with all four carriers of ``small_counts`` running. Every
carrier's slot in progress must keep the default thresholds, and in the next
slot every word must read class 0, which is what thresholds of 0 give.

Case 4 times configuration writes against the edge at which the pins take a
slot's first beat of symbol 0. The bench takes the handshake edge of the
AXI4-Lite write from the ports and fails a run whose write misses its planned
edges. A write taken 10 to 12 cycles after the first beat must not count for
that slot, and a write taken ``CONFIG_LEAD`` (3) cycles or more before it
must count. The early writes are aimed at that lead and are taken 4 cycles
before the first beat, the nearest that the ``axi_clk`` edges allow. The
slot before the late write has its channel burst after symbol 3, so its
symbol 4 waits and the ingest buffer still holds a backlog when the next
slot's first beat is taken. ``CONFIG_LEAD`` matches the lead that the
interface gives for a configuration write.

* ``CARRIER_CFG0`` from 1 to 2 PRGs 10 cycles after slot 1's first beat.
  Slot 1 must complete at 1 PRG with no error, slot 2 at 2 PRGs, and slot 3
  at 1 PRG after a write back to 1 PRG taken 4 cycles ahead of its first beat.
* ``RANK2_THRESHOLD`` to 0 4 cycles ahead of the first beat of carrier 1's slot 1, and back to 8
  10 cycles after slot 3's first beat. Slots 1 to 3 must match
  ``rank2_zero`` and slots 0 and 4 ``small_counts``.

TVALID around the sleep handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sleep run first sends ten slots whose gaps of 14 to 49 cycles are counted
from a slot's last beat. The carrier is still sending that slot's results
then, so none of these gaps reaches a sleep request. After the tenth slot
every carrier is left to sleep, and the run takes its sleep point from the
ports. That is the edge at which the residual TREADY falls, counted from the
slot's last beat. The carrier goes idle when its last result has left, and the
request follows 16 idle cycles later, so the sleep point lies a fixed number
of cycles after the idle point for a given PRG count. With ``small_counts``
it is 68 cycles on every carrier.

The next two slots are timed from that point. Their first TVALID is sampled
at each edge from four before the sleep point to three after it on the
residual stream. A channel TVALID can come alone between slots only from a
slot that the carrier has dropped before its channel burst came, because no
burst may be offered before the cycle after its own slot's first beat. The
run therefore sends a slot with TUSER 4 on the first beat of its symbol 3 and
leaves the carrier to sleep after it, which gives the sleep point after a
dropped slot (23 cycles). A second such slot holds its channel burst back
until after its last residual beat, so that the first channel TVALID falls at
each edge from two before to one after that point over the four carriers. The
next clean slot's residual TVALID comes 20 cycles after it.
This puts stream data before the request, while it is raised, in the
acknowledge cycle, while the gate closes and after it has closed.

``pwr_sleep_req`` and ``pwr_sleep_ack`` lie inside the top, so the bench
sees the handshake through the TREADYs alone and checks the following:

* Every slot's results are exact against the case, as in every run.
* Once an edge has sampled a TVALID in a gap, the residual TREADY must not
  fall until the slot's first beat is taken. It may fall at that same
  edge, because TREADY is registered and was set from the cycle before.
* A TREADY fall that lasts until the gap's first TVALID lies at the sleep
  point, and a carrier whose first TVALID comes after the sleep point has
  slept.
* After a channel TVALID alone, the residual's first beat 20 cycles later is
  taken without waiting, which shows that the channel TVALID woke the
  carrier or kept it awake. The 20 cycles cover the wake-up and a burst of
  12 beats, which must all be taken before that first beat, and leave fewer
  than the 16 idle cycles after the burst that would start another
  handshake.
* Every first beat of a slot is taken within 64 cycles.
* Each planned edge was met, so that a change in the sources' timing cannot
  move the sweep off the handshake unnoticed.

Sign-off's bench may not reach inside the design, so it does not see the
acknowledge itself. A monitor (``scripts/sleep_monitor.sv``) that
``scripts/run_bench.sh`` binds into the testbench reads it at each partition
copy's own ports instead, by hierarchical name: ``clk``, ``rst_n``,
``pwr_sleep_ack``, both TVALIDs and both TREADYs of ``dut.u_carrier0`` to
``dut.u_carrier3``. The partition stays a module with these ports in the
netlists of both levels, so the names hold there too. At each rising edge of
the partition's clock the monitor takes the values that the edge samples,
and it fails a run when:

* either TREADY is high at an edge at which ``pwr_sleep_ack`` is high and
  was already high at the partition's previous edge,
* a beat is taken at an edge while ``pwr_sleep_ack`` is high, and the
  acknowledge does not fall at that same edge,
* the carrier gate withholds a rising edge of ``clk`` from the partition
  while either TREADY is high, since the source then hands over a beat that
  the partition never takes.

TREADY is still high in the acknowledge's first cycle, so a TVALID that
arrives in that cycle is taken at the edge that ends it. The sweep's
residual TVALID at edge 0 (carrier 0) does this, and the interface lets the
beat cancel the handshake, so the second check asks only that it does. Nothing is
judged before the partition's reset pin has been low at two of its edges,
because the acknowledge is reset from the registered copy of the pin. A
failure names the carrier and the cycle and ends the run in ``BENCH FAIL``,
and the monitor prints nothing in a passing run. It is not part of
``signoff run``, so sign-off's gate-level, coverage and mutant checks run
without it. ``make signoff-netlist-bench`` runs the same bench, all twelve
runs and the monitor on both final netlists (``scripts/run_bench.sh`` with
``BENCH_NETLISTS``), without delays, with cell models that Yosys builds from
the kit's Liberty. On a copy of the partition's netlist whose
``pwr_sleep_ack`` is tied high the monitor fails the ``sleep`` and ``idle``
runs with "TREADY high (residual 1, channel 0) in the second cycle of
pwr_sleep_ack" on every carrier.

Resets from a random start
~~~~~~~~~~~~~~~~~~~~~~~~~~

Six runs start from a random state. Their plusargs add
``+verilator+rand+reset+2`` and ``+verilator+seed+N``, and sign-off builds
the bench with ``--x-initial unique``, so every register, latch and SRAM bit
of the RTL starts at a value drawn from seed N. Both reset pins are high at
time zero, and the random state runs for 2 to 9 cycles before the first
pulse. Each reset is then applied at its minimum length from the
specification, 4 ``clk`` cycles for ``rst_n`` and 4 ``axi_clk`` cycles for
``axi_rst_n``, in the order that ``+first_reset`` names:

.. list-table::
   :header-rows: 1
   :widths: 14 12 8 66

   * - Run
     - Order
     - Seed
     - First resets and the accesses at their ends
   * - resets
     - together
     - 3
     - both pins fall at one edge. ``rst_n`` rises with a lookup waiting,
       which must read zero, and ``axi_rst_n`` rises with a read of ``CTRL``
       waiting, which must read 0
   * - sleep
     - together
     - 8
     - as for resets
   * - small_counts
     - core
     - 7
     - ``axi_rst_n`` alone with a read of ``CTRL`` waiting, the register file
       read back at its reset values and the case programmed, then ``rst_n``
       alone on the still random core, with a clean slot's first beat, a
       lookup and a read of ``RANK2`` waiting at its end
   * - late_channel
     - core
     - 6
     - as for small_counts
   * - errors
     - axi
     - 4
     - ``rst_n`` alone with a lookup waiting, then ``axi_rst_n`` alone on the
       still random register file with a read of ``CTRL`` waiting
   * - disable
     - axi
     - 5
     - as for errors

The phase of each pulse against ``axi_clk`` and the gaps between pulses come
from the run's ``+seed``. After the orders together and axi, every register
must read its reset value, ``ERROR`` 0, ``STATUS`` every carrier in reset,
every ``SLOT_COUNT`` 0 and every lookup zero. After the order core, the clean
slot is checked against the case like any other. The run then goes on as
from a known start, with its own clean slots checked against the case.

No port rule is judged in a domain before it has been reset once. TREADY and
``lu_ready`` are watched from the first ``rst_n`` pulse on. In the orders
together and axi, every carrier is taken as enabled by the random ``CTRL``
until ``axi_rst_n`` has cleared it.
SRAM words start random as well, and no check depends on them, because every
word is written before it is read.

Sign-off's gate-level check appends its own ``+verilator+rand+reset`` and
``+verilator+seed`` after a run's plusargs, and Verilator takes the last of
each. On the netlists the six runs therefore start from that check's three
random starts and from all ones, and their own seeds serve the RTL only.

Model checks
------------

``python3 model/test_model.py`` runs the self-checks of the model in about
5 s. The ones below check the intent of the arithmetic rather than its
coding. ``python3 model/test_projection.py`` holds a second implementation of
the hypothesis search, from the covariance word and H to the direction,
written from the specification alone. In about 4 s it compares the model's
index, rank, best hypotheses, kept hypotheses and pairs, cut pair scores,
rank tests and direction with its own on 400 random and edge inputs, 80 of
the generator's PRGs and every PRG of ``rank1_channel``, ``guard_edges``,
``guard_corners`` and ``between_beams``. With ``--count 100000`` it compares
100,000 inputs, which gave no mismatch.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Check
     - Expected
     - Review
   * - covariance bound
     - full-scale vectors give exactly 6,291,456 in a diagonal field, and a
       larger sum is caught as an overflow
     -
   * - identity channel
     - each of the 48 hypotheses is found from its own noiseless covariance
     -
   * - cross form
     - ``c(A)`` is within the rounding of its odd rotations of the exact
       ``w1^H A w2`` for every pair, and exact for even beams
     -
   * - pair score
     - ``u / v`` is within 1% of ``tr(G2^-1 P2)`` for every pair, and the
       true pair and rank win, on 10 noisy rank-2 PRGs
     - M2
   * - unequal beam gains
     - 30 rank-1 interferers on random channels, whose beam gains differ by
       more than four times in the median, all win at rank 1 on their own
       beam, where the rule of sum n over sum g called at least 5 rank 2
     - M1
   * - correlated channel
     - the gain-normalized score finds at least 108 of 110 rank-1 beams, and
       the raw captured power fewer than half
     - S4
   * - rank-2 direction
     - ``h2^H e`` is exactly zero before scaling, for every rank-2 index
     - R5
   * - layer 2 leak
     - a noiseless rank-2 QPSK interferer reads kappa below 1.01 along d and
       above 1.1 on average along ``h1`` alone
     - R5
   * - QPSK kappa
     - within 1% of 1.0 without noise, at N of 240 and 120
     - S1
   * - power and direction length
     - the power moves by less than 2% when d is shifted right by 2
     - S3
   * - result banks
     - lookups return zero before a slot, beyond the count and after a
       disable
     - R4
   * - tiny channel corners
     - the ``tiny_channel`` case still holds its exact power quotient and its
       tie of rank-1 scores
     -
   * - small scores
     - every rank-1 n and g of ``tiny_ranks`` is below 2^12 in magnitude, no
       pair term is shifted, some g is below 1, and both ranks win
     -
   * - layer tie
     - ``tiny_layers`` keeps its tie of the two layers of carrier 0's best
       pair in PRG 4, which hypothesis 6 wins
     -
   * - negative traces
     - ``faint_residual`` keeps its diagonal fields at 0 and has at least two
       PRGs whose P[0][0] and P[1][1] have opposite signs and a negative sum
       with a winner other than hypothesis 0
     -
   * - long carry
     - one add of PRG 0's M2 sum in ``long_carry`` carries out of bits 0 to 4
       through bits 5 to 20
     -
   * - close layers
     - ``weak_pair`` keeps PRG 0 at rank 1 with hypothesis 21 best, and
       hypothesis 7, the other layer of its pair, less than 0.5% below it
     -
   * - rank compares
     - the rank rule compares values and not mantissas, equality gives
       rank 1, the noise test agrees with ``lmin > A - (l1 + l2)`` in
       floating point, a rank-1 interferer near the noise on each of the 32
       beams keeps rank 1 and a rank-2 one on each of the 16 pairs keeps
       rank 2
     -
   * - noise test corners
     - in ``near_noise`` the noise test overrules the ratio test in at least
       10 PRGs, and each compare of the noise test decides at least once
     -
   * - guards
     - on 24 rank-1 channels exactly 11 beams and every pair are left out
       and every winner is rank 1, with a direction that holds at least 90%
       of the interferer wherever it reaches the antennas. On 200 random
       channels nothing is left out, and at every limit equality leaves the
       hypothesis out
     - V2, V8, V9
   * - guard limits
     - each of the four limits of the guards (8 on g, 8 on v against
       ``g1 g2``, 10 against ``tr G`` and the floor of 3) moved by one bit
       either way changes a word of ``guard_edges``
     - V2, V8, V9
   * - guard corners (second implementation)
     - in ``guard_corners`` a left-out hypothesis 0 wins the tie of n = 0 in
       four PRGs, and at least five rank-1 winners have a g of 0 or below
       under an 8-bit ``tr G``
     - V11
   * - pair between the beams (second implementation)
     - the worked case of row V8 leaves pair 38 out on the limit against
       ``tr G`` and gives rank 1 with at least 90% of the interferer along
       d, and without that limit rank 2 with none of it
     - V8

The other checks hold the packing, the generator's known values, the
rotation table, the moment cut, the accumulator, the power code and its
limits, the class thresholds and the word layouts to hand-worked values, and
compare the committed case files (except the two long ones) with a fresh run
of the generator and the model.

Mutants
-------

The sign-off mutant check draws its mutants from the RTL's own text. The
score unit's rewrite for the new rank rule moved the top's draw, and the first
run on it caught 24 of 30 in the general draw. Four of its six survivors sat
in the new score unit, one in the channel buffer's TREADY, and one was mutant
28 of the earlier draw. They now stand as follows (the tool's numbers).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Outcome
   * - ``ifc_proj_score`` of carrier 1: one carry term of the prefix adder
       of Re(c) stuck at 0 (1)
     - caught in modulations, by ``tiny_layers`` on carrier 1
   * - ``ifc_proj_cut`` of carrier 1: the sign of Im(c) set at every cut (8)
     - caught in modulations, by ``tiny_layers`` PRGs 0, 1 and 5 of
       carrier 1
   * - ``ifc_proj_column``, first half of carrier 3's pair column: bit 12 of
       one majority term stuck at 1 (14)
     - caught in modulations, by ``tiny_layers`` on carrier 3
   * - ``ifc_proj_score`` of carrier 0: bit 5 of the inverted carry row of
       n1 g2 in the layer decision inverted (27)
     - caught in modulations, by the layer tie of ``tiny_layers`` in PRG 4
       of carrier 0
   * - ``ifc_moment`` of carrier 2: ``m2[12]`` inverted while held (28)
     - proved equivalent (see Formal proofs, below)
   * - ``ifc_chn_buffer`` of carrier 0: the TLAST handshake term of
       ``chn_tready`` inverted (32)
     - caught in errors, which hangs

With these, the check reads 29 of 30 and 16 of 20 on the same draw, and 28
is the general draw's one survivor.

The first four change u, v or d of rank-2 pairs, or the choice between the
two layers of a pair, by a small step. Such a step moves a winner only where
the terms are small and exact or two scores tie, and before ``tiny_layers``
only carrier 0 received such data. With mutant 8 every positive imaginary
part v of the cross form is taken as -v - 1. That never moved a rank-2
winner of carrier 1 in the sweep cases, and it moves three in
``tiny_layers``. Mutant 27 adds or takes 32 from the layer
decision's n2 g1 - n1 g2, which at full scale only matters in an exact tie.
In PRG 4 of carrier 0 both layers of the best pair have n 10 and g 5, and
the mutant lets hypothesis 20 beat hypothesis 6.

Mutant 32 drops TREADY for the cycle after any TLAST that is offered and not
taken, and no longer for the cycle after a TLAST that is taken. A last beat
that waits for TREADY then holds it low for good. No run offered a last beat
while TREADY was low, because a burst has four beats for each PRG and the
buffer frees four entries at a time. Carrier 0's bad burst in slot 3 of the
errors run is now one beat with TLAST, offered from symbol 0. With the
mutant, TREADY never rises and the run ends on its watchdog.

Mutants 1 and 14 stand at one bit of a loop in a function, which the report
does not name. Sign-off's own mutated netlist (``+signoff_mutant=N``) fails
on ``tiny_layers`` for both. In copies by hand, mutant 14 placed in any of
the 14 carry-save stages of the pair column's first half fails modulations.
Mutant 1 placed at each of the 115 carry terms of the Re(c) adder that reach
its 45 bits fails at 86 of them, and at the other 29, all in levels 0 to 3,
the run passes. The drawn term is one of the 86, but a mutant at one of the
29 would survive.

On the RTL with the guards (06dc167) the check reads 28 of 30. Its new
survivor 9 sets the sign of Im(c) in carrier 1's cut as mutant 8 did, one
stage later, and the guards changed the words of ``tiny_layers`` so that no
winner of carrier 1 there depends on that sign any more. The case
``tiny_cross`` was found by a search of the generator's seeds with the
mutant written into a copy of the model's pair terms, and sign-off's own
mutated bench fails on it::

   ERROR cycle 10973: lookup carrier 1 PRG 7 returned 2b25b1b2a, expected 2b6e000aa

The control draw has four survivors and passes at 16 of 20. Mutants 90 and
92 are those of the earlier draw and 102 is its 101 (``write_prg``), all as
argued below. Mutant 99 is new in the score unit. With ``layer_lower``
loaded in every cycle, the layer decision of a pair reads the flag of the
next pair, which differs only for pair (3, 1) followed by (4, 0). An exact
tie of hypotheses 13 and 31 at the rank-1 winner would then go to 31. No case
has that tie on carrier 2, so 99 is a miss.

In the draw before the score unit's rewrite, of the seven that no run caught,
three are now caught by the checks above, and four cannot change any output
by the arguments below. The tool leaves those four as survivors (its numbers
28, 90, 92 and 101), because its own proof allows each mutant about 20 s on
the whole design. Our own proof (see Formal proofs, below) settles mutant 28
at the ports of the moment unit. The other three are not proved and count as
misses.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Mutant
     - Outcome
   * - ``ifc_axil_regs``: clear toggle falls to 0 when no write fires
     - caught in errors, by the ``ERROR`` clear race
   * - ``ifc_proj_column`` in carrier 0's first-layer compare: a zero Booth
       digit 1 adds 2^5 to its row
     - caught in modulations, by the tie in ``tiny_channel`` PRG 3
   * - ``ifc_classifier_divider``, power divider of lane 1: no carry-in
     - caught in modulations, by the exact quotient in ``tiny_channel``
       PRG 2 on its second pass
   * - ``ifc_moment`` of carrier 2: ``m2[12]`` inverted while held (28)
     - proved equivalent
   * - ``ifc_proj_mac`` of carrier 1, column 0: ``diff_valid`` inverted (90)
     - argued equivalent, not proved, a miss
   * - ``ifc_proj_direction`` of carrier 1: the load of ``h1`` into the
       unscaled direction at step 3 of any state (92)
     - argued equivalent, proof undecided, a miss
   * - ``ifc_classifier``: ``write_prg`` loaded in every cycle (101)
     - argued equivalent, not proved, a miss

``m2`` is loaded when a vector's token is in stage 10 and is read only by the
M2 accumulator's align register, three edges later. The moment unit refuses a
vector while a token sits in stage 0, 1 or 2, so no other token can be in
stage 10 one or two cycles after the first. The held bit is therefore
inverted exactly twice before the align, and the accumulator always takes the
loaded value.

With ``diff_valid`` inverted, column 0's 181/256 multiplier reloads from the
difference in every idle cycle, the difference product is written one cycle
later than before, and at the start of the next odd-pair job its ``fd`` entry
holds the previous job's product for three cycles. The score reads P and G
only while issuing, and the MAC stalls its first G job until that ends, so
every such entry is rewritten long before it is read again. Column 0's last
odd-pair job ends four cycles before column 1's, which the MAC's drain covers,
so the late write is also in place in time.

The extra loads of ``unscaled`` happen only for a rank-1 winner, and all of
them load ``h1``. The one in step 3 of ``ROTATE`` sees a partly written
``h1`` and is overwritten in step 3 of ``ROTATE_WAIT`` as before. Every later
one loads the same complete ``h1``, which is written only in the two cycles
after ``ROTATE``, or comes after ``SHIFT`` has taken the scaled direction.

``write_prg`` is read by the result banks only when a write is taken. A write
is offered in the cycle after its ``post_take``, at the edge that also loads
``write_prg``, so the two designs can differ only while a write waits. A write
waits only behind a last word, which holds the next write off for one cycle,
or behind a lookup of its own bank, which cannot happen because a write's bank
is chosen after the flip. Waiting behind a last word needs two results retired
one cycle apart. The lanes are loaded at least two cycles apart and take the
same time, so retires are two or more cycles apart unless an earlier write
waited, and no write is ever the first to wait.

All 12 runs pass with each of the four mutants applied to a copy of the RTL.

Partition mutants
~~~~~~~~~~~~~~~~~

The partition's check (``signoff/ifc_carrier.toml``) runs the same twelve
runs with each mutant placed in carrier 0 alone, the bench's instance
``dut.u_carrier0``, so only stimulus on carrier 0 can catch it. Its draw left
seven of 30 survivors. The cases ``tiny_ranks`` and ``faint_residual`` now
catch three of them. Two are proved equivalent in the setting that the top
gives the partition, one is argued equivalent with its proof undecided, and
one changes an output only at a rank-2 threshold that no case uses. The
numbers are those of the partition's draw. That draw was taken on the score
unit of the old rank rule, before the unit was rewritten for the new rule
(see below).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Outcome
   * - ``ifc_proj_score``: bit 0 of the rank-2 sum's bias stuck at 0 (0)
     - caught in modulations, by ``tiny_ranks`` PRGs 0 and 1
   * - ``ifc_proj_mac``: the exactness flag of G[1][2]'s difference
       inverted (31)
     - caught in modulations, by ``tiny_ranks`` PRGs 0 and 1
   * - ``ifc_proj_score``: in P[0][0] + P[1][1], the carry into bit 40
       forced wherever bit 39 propagates (19)
     - caught in modulations, by ``faint_residual`` PRGs 0 and 1
   * - ``ifc_proj_shift_compare``: a leading one of the rank rule's left side
       at bit 6 counted as length 3 (15)
     - proved equivalent with the score unit's mantissas, a survivor in
       sign-off
   * - ``ifc_ingest_buffer``: occupancy kept through reset (14)
     - proved equivalent under the top's carrier reset, a survivor in sign-off
   * - ``ifc_carrier``: projection clock enable stuck at 1 (12)
     - argued equivalent, proof undecided, a miss
   * - ``ifc_proj_score``: in the rank rule's scaled product, the generate of
       bit 0 inverted in the carry into bit 3 (18)
     - proved equivalent at the default threshold, differs only at one that
       is not a multiple of 4, no case, a miss

The old rank-2 sum added a small bias for the rounding of its odd
rotations. For an odd beam m, bit 0 of that bias was set when exactly one of
the pairs (0,1) and (2,3) had an exact 181/256 product, and with the bit
stuck at 0 such a rank-2 n or g fell by 2. The flag of mutant 31 decides the
floor of ``rot(G[1][2], 5)``, so every hypothesis whose code difference
between ports 1 and 2 is 5 moves its g by 2. Both steps are lost in the
12-bit cut unless n and g are small, which is what ``tiny_ranks`` gives.
Mutant 19 changed the trace of P only when P[0][0] and P[1][1] had opposite
signs and a negative sum, which needs the faint residual of
``faint_residual``. It then drove every n below 0, so hypothesis 0 won.

The left side of the old rank rule was the product of the mantissas of n2
and g1, which the cut leaves 0 or at least 2^22, so its leading one was
never at bit 6.

The new rank rule rewrote the score unit (commit 51286f1). The rank-2 sum of
mutant 0, the separate sum ``P[0][0] + P[1][1]`` of mutant 19 and
``ifc_proj_shift_compare`` of mutant 15 are gone, and the threshold product
that held mutant 18 is now formed one bit a cycle, so the partition's draw
was taken again (see Partition draw on the new score unit, below).

The slot controller clears its output register on the first reset edge, so
the buffer's read side is ready for the rest of the reset and the buffer
drains one beat a cycle. The top holds a carrier in reset for at least 16
cycles after the hold drops, and the buffer holds at most 8 beats, so it is
empty with its pointers reset when the reset ends, as the RTL leaves it. A
shorter reset at the partition's own pin would show the mutant, but the top
never gives one.

The projection's clock enable covers its busy flag and every input that
starts work in it: ``slot_start``, ``discard``, ``cov_done``, ``h_valid``, a
covariance read response and ``win_done``. With all of them low, the MAC,
score and direction units are idle, no read is in flight and every pipeline
valid is 0. Registers that load in their idle state load the value they
already hold: the MAC's slot and term, and the score's and the direction's
step, are all zeroed on an enabled edge before the unit goes quiet, since the
projection stays busy while the next stage runs and ``win_done`` opens the
gate for one more edge after the last write. A read request starts only when
more covariances are done than read, which keeps ``busy`` high, since no PRG
is written before it is read. The proof over the projection is undecided
(see Formal proofs, below).

In the old rule, mutant 18 was inert at the default threshold of 12, since
no Booth row of the scale multiplier then had its two low bits set. In the
new score unit the same change sits in the adder that multiplies u'^2 by the
threshold one bit a cycle, and it forces a carry into bit 3 when bits 1 and
2 of both addends differ. At the default of 8, as at any power of two, the
threshold is 16 once normalized, so the adder adds u'^2 to 0 once and then
only doubles it. A square has bit 1 clear, and a doubled value bit 0, so the
forced carry never fires and the mutant is inert. At other thresholds it can
add 8 in a step, which moves the rank decision only in a near tie. Our proof
at the default threshold (``tests/formal/score_env.sv``) is undecided, and a
search of 90 cycles from reset, one whole PRG of the score unit, finds no
trace. Since the noise test, the same adder also adds the noise test's
product to 0, and that product can have bits 1 and 2 set, so at the default
threshold the mutant can now add 8 to it, which moves the noise test only in
a near tie. The proof has not been run again on that RTL.

Each caught mutant was applied by hand to a copy of the RTL in all four
carriers and built like the bench, and the modulations run then fails on the
lookups named above, while it passes on the RTL.

Partition draw on the new score unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the score unit of the new rank rule with its noise test, the partition's
check draws a new set. Its first run caught 22 of 30 in the general draw and
16 of 20 in control. The cases ``long_carry`` and ``weak_pair`` catch two
of the eight survivors and ``noise_tie`` a third, which gives 25 of 30
against the bar of 26, while the control draw passes. Three survivors repeat
changes of the earlier draw: 4 is mutant 18, 11 is mutant 12 and 13 is
mutant 14.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Outcome
   * - ``ifc_moment_acc``: in the M2 accumulator, the carry out of bits 0 to
       4 across bits 5 to 20 lost (12)
     - caught in modulations, by ``long_carry`` PRG 0
   * - ``ifc_proj_score``: in the layer compare's adder, a carry passed across
       bit 15 where both rows are 0 (30)
     - caught in modulations, by ``weak_pair`` PRG 0
   * - ``ifc_proj_score``: the carry into bit 3 of the threshold product, as
       mutant 18 (4)
     - caught in modulations, by ``noise_tie`` PRG 0
   * - ``ifc_carrier``: projection clock enable stuck at 1, as mutant 12 (11)
     - argued equivalent, a miss
   * - ``ifc_carrier``: test enable of the projection's clock gate stuck at
       1 (15)
     - argued equivalent, as 11, a miss
   * - ``ifc_ingest_buffer``: occupancy kept through reset, as mutant 14 (13)
     - proved equivalent under the top's carrier reset, a survivor in
       sign-off
   * - ``ifc_proj_score``: ``layer_n[1][2]`` inverted while held (29)
     - proved equivalent, a survivor in sign-off
   * - ``ifc_projection``: ``score_prg[5]`` inverted at the register's
       output (28)
     - argued equivalent, since no input holds the direction unit's write
       off for three cycles, a miss

Mutant 12 drops one term of the accumulator's last prefix level, the one
that carries the generate of bits 0 to 4 across bits 5 to 20. Bit 21 of the
sum is then wrong whenever the low five bits carry out and all of bits 5 to
20 propagate, which a random add does about once in 130,000. ``long_carry``
holds such an add in PRG 0, and the mutant changes that PRG's power code and
class.

Mutant 30 lets a carry into bit 15 of the layer compare's sum pass bits 15
and 16 when both rows are 0 at bit 15, which adds 2^17 to ``n2 g1 - n1 g2``.
That turns the decision only when the second layer's product is less than
2^17 below the first's, about 1.5% at these mantissas, and it changes a
result only when the pair holds the best rank-1 hypothesis and the PRG ends
at rank 1. The two layers of one pair are seldom that close on a random
channel. They are close for a rank-2 interferer, which then usually wins at
rank 2. In ``weak_pair`` the interferer is weak enough that the noise test
reads it as rank 1. Its seed was found with a copy of the layer column and
compare in Python, bit for bit as in the RTL.

Mutant 28 inverts bit 5 of ``score_prg`` at the register's output. The hold
path then reloads the inverted bit, so the stored bit toggles on every edge
while it is held, and ``back_prg`` takes it inverted at ``direction_start``.
The moment word goes to the right address exactly when an odd number of
edges separates the handoff from ``direction_start``. The score unit takes a
fixed time, and the direction unit has always gone idle when it is done, so
that distance was 70 edges in every PRG of carrier 0 in the runs workload,
late_channel, small_counts, errors, disable and modulations, and in a late
channel case at 40 PRGs. In a backlog the handoffs come 83 cycles apart and
the direction unit takes 81, so the score unit finishes one cycle after the
direction unit goes idle. A start moves only if the bank holds the
direction unit's write off for three cycles or more.

No input can do that. The projection has the bank's lowest priority, so its
write waits only while the moment unit or the ingest unit has a request. A
moment request always takes one cycle, since the moment unit has the top
priority, and an ingest request takes at most two, since it can only wait
for one moment request. The ingest unit's read and write of one PRG are at
least three cycles apart, and its write and its next read at least two.
Two moment requests are adjacent only when a read has waited for the
write-back just ahead of it. The ingest unit takes vectors only in symbols 0
to 3 and the moment unit writes back only from symbol 4, both in stream order
from one buffer, so a write-back never meets an ingest request. While the
ingest unit works, the moment unit reads only the words of PRGs 0 and 1 for
symbol 4, the first of them two cycles after the direction unit wrote it.
The bank therefore refuses the projection for two cycles in a row at most.
In symbol 4 a read that follows a write-back is of a word that the direction
unit has just written, and no direction write is left after symbol 4, so a
direction write can only meet a single request or an ingest request next to
a moment read. It then waits two cycles at most, one short of a move.

Scratch builds of the bench measure both numbers. With the bank's answer to
the direction write held low for the first two cycles of every write, all
starts of late_channel stay 70 edges after their handoff and the run passes.
Held for three, the starts of its backlog come 71 to 75 edges after their
handoff. The RTL still passes, and the mutant, applied by hand in all four
carriers, fails on 27 lookups::

   ERROR cycle 7649: lookup carrier 2 PRG 5 returned 21fdbc2ff, expected 24a668da0

Without the hold, a monitor over all twelve runs and all four carriers
counted 1,456 starts, every one 70 edges after its handoff. It found 81
refusals of two cycles in a row in eight runs, each a write-back and the read
behind it or an ingest read and a moment read at the start of symbol 4, none
longer, and three direction writes that waited one cycle.

Mutant 29 inverts bit 2 of the second layer's n in ``layer_n`` at its
register's input, so the bit is stored inverted by a load and toggles on
every edge while held. The compare reads it only in ``layer_decide``, two
edges after the load, when it is right again, because P and G results leave
the form stage in turn and no two loads are adjacent.

Mutant 15 holds the test enable of the projection's clock gate at 1, which
opens the gate on every edge as mutant 11 does, so the argument for mutant
12 above covers both. A scratch build of the bench ran a second copy of the
projection beside each carrier's own, on the ungated clock and with the same
inputs, which is what both mutants do. Its outputs matched those of the
gated copy in every cycle of all twelve runs on all four carriers, over 1.8
million cycles with the gate closed, and no input that changes while the gate
is closed reaches a register of the projection without ``h_valid``, a read
response or ``slot_start``, which all open it. For mutant 4 the forced carry can fire at the default
threshold only in the noise test's product, as given above. It then adds
256 to a y of 2^26 to 2^29, so the noise test changes only when its two
sides are within 256 of each other. The product is 2q (a' - q), so its bits
1 and 2 are set only for odd q and a' a multiple of 4, and q must be at least
1024 for the product to be shifted by one bit. The two sides of a random
case spread over about 2^27, and a search of random seeds found no such tie,
so ``noise_tie`` builds it (see Cases). The mutant adds 256 to y, x no
longer exceeds it, and PRG 0 falls from rank 2 (index 32) to rank 1 (index
1)::

   ERROR cycle 73408: lookup carrier 0 PRG 0 returned 280e183a9, expected 2706183a1

The control draw of the same check keeps five survivors, of which one is now
caught and four are argued equivalent:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Outcome
   * - ``ifc_cov_bank``: ``!ingest_req_valid`` stuck at 1 in
       ``projection_req_ready`` (100)
     - caught in small_counts, by ``weak_pair`` PRG 0
   * - ``ifc_moment``: ``accept && vec_first`` inverted as the load
       condition of ``z_prg`` (107)
     - argued equivalent, a miss
   * - ``ifc_proj_score``: ``rst_n`` stuck at 1 in the reset of the score
       state (109)
     - argued equivalent, a miss
   * - ``ifc_proj_mac``: column 0's ``mul_valid`` set, not cleared, by reset
       and flush (110)
     - argued equivalent, a miss
   * - ``ifc_carrier_ctrl``: reset inverted for ``moment_discard``, which
       then never rises (112)
     - argued equivalent, a miss

With mutant 100 the bank tells the projection that its request was taken
while the ingest unit's request is granted instead, so the projection's
request is lost. The two units make requests together only in symbol 3. At
full rate both keep fixed places against the beats, and on carrier 0 no run
put them in one cycle. Gaps between beats move them. With gaps of up to two
cycles a PRG of ``weak_pair`` takes about 120 cycles, so the direction write
of PRG 0 comes near the ingest unit's write of PRG 2, and at the bench's
seed it falls in the same cycle. The lost write leaves the covariance word at
PRG 0's address, and the moment unit reads it as the direction::

   ERROR cycle 40286: lookup carrier 0 PRG 0 returned 237637eff, expected 20ad13138

Mutant 107 loads ``z_prg`` in every cycle except the one that takes a PRG's
first vector. ``ctx_prg`` reads it 14 edges after that vector, when at most
four vectors have been taken and the controller's output register, whose
``vec_prg`` it follows, still holds a vector of the same PRG, which has 12
or 24. Mutant 109 leaves the score unit running through a reset. The
projection's clock stops once the reset ends, since nothing in it is busy,
and the first edge after that comes with ``slot_start`` or ``discard``, both
of which flush the score unit before any handoff. Mutant 110 gives column 0
one stray accumulate after each reset and flush, which writes at most one
entry of T', P or G and one 181/256 product. The MAC is then idle until the
next H, and every PRG writes each of those entries again before its handoff.
With mutant 112 the moment unit keeps the tokens in its pipeline after a
discard in symbols 4 to 13. A PRG whose last vector was taken just before the
bad beat then writes its moment word back or, in symbol 13, sends a result
that is not the slot's last. A slot reads a moment word only after its own
projection has written it, and the next slot that completes writes its
results over the stray one or leaves it beyond the count that the bank
reports.

Formal proofs
~~~~~~~~~~~~~

``python3 tests/formal/mutant_proof.py N`` proves survivor N equivalent to the
RTL at the ports of one module. It writes a copy of that module and the
modules below it into ``build/formal/mutantN``, with the mutation applied as an
edit of the RTL lines that the sign-off report names and every module name
given the suffix ``_mutant``. Yosys reads both versions with ``read_slang``
and builds a miter that is asserted when any output bit differs, in either
direction, both copies starting from all zeros as in sign-off's own proof. ABC then runs signal
correspondence with four-frame induction (``scorr -F 4``), which merges every
pair of signals that it can prove equal in every cycle, and ``dprove`` on
what is left. If ``dprove`` ends without a verdict, ``bmc3`` searches for a
trace of 40 cycles, over the whole miter if signal correspondence ran out of
time. A mutant counts as proved only when the miter's output is shown to be
constant, which ABC reports as ``UNSATISFIABLE`` once nothing sequential is
left. A time-out, a missing log or an unread verdict is reported as
undecided. With ``--control`` the script applies a change that does alter the
outputs (for mutant 28, ``m2[12]`` inverted as it is loaded), which must end
with a trace.

Up to commit 3bf4d3a the miter was built with ``-ignore_gold_x``. The
script zeroes undefined constants after the miter, which turned that
option's test for an unknown bit into a test for a 0, so every output bit at
which the RTL copy read 0 was ignored, and a mutant that raised such a bit
could not be seen. The control of mutant 18, which raises ``done`` in
``SETUP``, was taken as proved that way. From commit cdf6fbf the option is
gone and that control ends with a trace in frame 1. The results of 14, 15
and 18 below come from the corrected script, which also proves mutant 28
again (2,483 registers, then 0). Those of 90, 92, 101 and 12 come from the
old one, where only a found trace counts.

Signal correspondence only merges signals that are equal in every cycle, and a
mutant's changed register is not. The harness around each copy therefore adds
outputs that restate the argument as signals, and the miter compares them with
the RTL copy's own values, so each of them is proved together with the
outputs and never assumed. For mutant 28 (``tests/formal/moment_env.sv``)
these are a parity register of the cycles since ``m2`` was loaded, the
mutant's ``m2[12]`` XOR that parity, which must equal the RTL's ``m2[12]``,
and the facts that the parity is even while a token is in stage 11 or 13,
odd in stage 12, and that no two tokens are ever in adjacent stages. For
mutant 92 (``tests/formal/direction_env.sv``) the harness starts the unit only
while it is idle and not flushed, as the projection does, and keeps a copy of
``unscaled`` as the RTL would load it, which must equal the mutant's
``unscaled`` whenever ``MAGNITUDE`` or ``SHIFT`` reads it.

The harnesses of the partition's mutants 14 and 18 restrict the inputs to
what the surrounding units give, or to the default threshold of 8, so each
proof holds only in that setting. The harness of mutant 15
(``rule_env.sv``) went with ``ifc_proj_shift_compare``. For mutant 14
(``tests/formal/ingest_buffer_env.sv``) the buffer is driven as inside the
top: a reset held for 16 cycles after its hold drops, as in the clock
control, a port register that takes a beat only while TREADY was high, and a
read side that is ready from the second reset cycle on. Its outputs are
compared only out of reset, because every unit that reads them is in the
same reset.

Mutant 12 is the projection running on every edge of the partition's clock.
Its harness (``tests/formal/projection_env.sv``) gives both copies of the
projection the clock gate's enable as an input, formed from the same signals
as in ``ifc_carrier``. The script makes that input the enable of every
register of the RTL copy, which is what the gate does, while the mutant's
copy ignores it. The harness also answers each covariance read two cycles
after it is taken, as the bank does, and holds a read while a write is
offered. Its control lets a read start when as many covariances are done as
read.

At commit 4067693 the script gives these results:

.. list-table::
   :header-rows: 1
   :widths: 10 24 20 46

   * - Mutant
     - Scope
     - Result
     - Registers of the miter before and after ``scorr``
   * - 28
     - ``ifc_moment``
     - proved
     - 2,483, then 0 (output constant)
   * - 28, control
     - ``ifc_moment``
     - trace
     - 2,483, then 1,118, trace of 16 cycles
   * - 92
     - ``ifc_proj_direction``
     - undecided
     - 3,212, then 2,554, no trace in 40 cycles
   * - 90
     - ``ifc_proj_mac``
     - undecided
     - 7,696, then 2,771 (``scorr -F 1``), no trace in 40 cycles
   * - 101
     - ``ifc_classifier``
     - differs
     - 5,928, then 263, trace of 25 cycles

At commit cdf6fbf it gives these results for the partition's mutants 14,
15 and 18:

.. list-table::
   :header-rows: 1
   :widths: 10 24 20 46

   * - Mutant
     - Scope
     - Result
     - Registers of the miter before and after ``scorr``
   * - 15
     - ``ifc_proj_shift_compare``
     - proved
     - 120, then 0 (output constant)
   * - 15, control
     - ``ifc_proj_shift_compare``
     - trace
     - trace of 2 cycles, with bit 22 in place of bit 6
   * - 14
     - ``ifc_ingest_buffer``
     - proved
     - 1,857, then 1,850, ``dprove`` reports the networks equivalent (91 s)
   * - 14, control
     - ``ifc_ingest_buffer``
     - trace
     - trace of 17 cycles, with a reset value of 1
   * - 18
     - ``ifc_proj_score``, threshold 12
     - proved
     - 4,224, then 0 (output constant)
   * - 18, control
     - ``ifc_proj_score``, threshold 12
     - trace
     - trace of 1 cycle, with ``done`` raised in ``SETUP``

The proof of mutant 12 (``scorr -F 1``) at commit 3bf4d3a ran out of its
1,200 s in signal correspondence, on a miter of 16,453 registers and 241,914
gates, and the search of the whole miter found no trace in 40 cycles::

   mutant 12: UNDECIDED, no verdict within 1200 s (partition: projection_enable stuck at 1, so the projection's clock never stops)
   No output asserted in 40 frames. Resource limit reached (conf limit 0). Time =    15.63 sec

Its control ends with a trace in frame 3, so the harness does see a change
of the read condition.

On the score unit of the new rank rule (commit 51286f1) the script gives
these results for the two partition mutants whose scope holds it:

.. list-table::
   :header-rows: 1
   :widths: 10 24 20 46

   * - Mutant
     - Scope
     - Result
     - Registers of the miter before and after ``scorr``
   * - 18
     - ``ifc_proj_score``, threshold 8
     - undecided
     - 4,342, then 2,183, no verdict in 1,200 s, no trace in 90 cycles
   * - 18, control
     - ``ifc_proj_score``, threshold 8
     - trace
     - 4,342, then 54, trace of 1 cycle, with ``done`` raised in ``SETUP``
   * - 12
     - ``ifc_projection``
     - undecided
     - 16,550, ``scorr -F 1`` out of its 1,200 s, no trace in 40 cycles
   * - 12, control
     - ``ifc_projection``
     - trace
     - trace in frame 2

The search of 90 cycles for mutant 18 ran ``bmc3 -F 90`` on the reduced
miter by hand, since the script's 40 cycles end before the rank rule of the
first PRG.

After the moment unit lost its constant register bits (commit bdfab6c), the
proof of 28 was run again. It merges all of the miter's 2,481 registers and
ends ``UNSATISFIABLE``, and its control ends with a trace, with 1,115
registers left after ``scorr``.

The proof of mutant 28 now ends with these lines::

   NBeg = 46895. NEnd = 0. (Gain = 100.00 %).  RBeg = 2481. REnd = 0. (Gain = 100.00 %).
   miter                         : i/o =  384/    1  lat =    0  and =      0  lev =  0
   The network has no latches. Running CEC.
   UNSATISFIABLE  Time =     0.01 sec

For the partition's mutant 29 of the new draw (``tests/formal/layer_env.sv``)
the harness adds a parity register of the edges since ``layer_n`` was
loaded and the mutant's ``layer_n[1][2]`` XOR that parity, which must equal
the RTL's bit. Its facts are that the parity is odd while ``layer_second`` is
high and even while ``layer_decide`` is, and that no two results of the same
kind (P or G) are in adjacent stages, from the issue step through stages 1
to 3 and the form cut to the layer stage. With one frame of induction,
signal correspondence merges all 4,469 registers of the miter in 56 s::

   mutant 29: PROVED equivalent (partition: ifc_proj_score layer_n[1][2] inverted while held)
       NBeg = 86689. NEnd = 0. (Gain = 100.00 %).  RBeg = 4469. REnd = 0. (Gain = 100.00 %).
       UNSATISFIABLE  Time =     0.01 sec

Its control, with the bit inverted by a load but not while held, ends with a
trace in frame 1. That trace comes from the restated bit and not from the
unit's outputs, so it shows that the miter reads the harness, not that the
outputs would show the change. Without the harness (``score_env.sv``) the
same proof was undecided after 600 s, with no trace in 40 cycles.

The proof of mutant 28 holds for every instance of ``ifc_moment`` and for any
inputs from a start of zeros, so it covers carrier 2 in the top. The proofs of 90 and 101 were run
at their own modules, although their argument rests on the units around them
(the score's read timing for 90, the result banks' ``write_ready`` for 101).
At the classifier's ports a write may wait for any time, and the trace for 101
lets the next result retire during such a wait. For 90 the MAC alone is too
large for the prover in 900 s. A proof over the projection or over the top's
shared units was not run. No better test was written for 90, 92 and 101,
because if the arguments hold, no input makes them differ at the block's
ports, so they stay in the sign-off count as survivors.

Clock-gate enables
~~~~~~~~~~~~~~~~~~

The top's register gates take enables that are worked out a cycle ahead and
registered (see the specification, Clock gating). ``tests/formal/gate_enables.sby``
proves for each of them that, from the first reset cycle on, it equals in
every cycle the plain condition that the RTL used before, so every gate opens
in the same cycles as it did. Its three tasks cover the classifier (queue
entry writes, grant, lane loads, retire condition, step and update flags of
the dividers), the result banks (``write_ready``) and the clock control (the
idle counts' enable and the value they take). Each harness drives the
next-value inputs as the top does: ``carrier_in_reset``, ``mom_valid_q`` and
``read_enable`` are registered copies of their next values, and the first two
are reset with the classifier. The clock control task also proves that
``carrier_in_reset_next`` is the next value of ``carrier_in_reset``. ABC's
``pdr`` closes each task in about a second::

   sby -f tests/formal/gate_enables.sby --prefix build/formal/gate_enables

A control that compares ``grant_valid_q`` with ``grant_q[0]`` alone ends with a
trace, and so does one that takes 15 for the idle count's limit. The proof is
needed beside the bench because no bench run holds a result-bank write behind
a lookup read of the same bank, so that case of ``write_ready`` is not
covered. The lookup's request fields are the one group that lost its gate,
and the 22 divider bits that load a constant (the sign bit of each kq
remainder and ten bits of each power remainder) now sit behind their lane's
gate in place of a hold mux.

At-speed capture
----------------

At-speed test is launch-on-capture, so capture must run on the functional
paths through the clock gates with ``scan_en`` low. ``make loc-carrier`` and
``make loc-top`` check this on a level's final netlist
(``scripts/loc_capture.sh``, which takes the netlists, SPEFs and chain reports
as arguments). The testbench (``scripts/loc_tb.sv``) shifts one pattern into
every chain at 10 ns a cycle with ``scan_en`` high, stops the clock, drops
``scan_en``, gives ``clk`` two rising edges 941 ps apart (launch and
capture), raises ``scan_en`` again and shifts the chains out. ``axi_clk``
runs with ``clk`` in shift and stays low in capture, so chain 8 must come
back as it was loaded. Every data input holds one fixed word and every
valid is high, and the resets are inactive. The bits that follow the chain
length at ``scan_out`` must repeat the shift-out stream, which checks the
chain itself. The testbench also stops with a failure if a clock edge comes
within 20 ns of a change of ``scan_en``, which is the bound that flat timing
puts on ``scan_en``'s paths in shift. A copy with a 10 ns wait failed there.

The pattern comes from a 32-bit LFSR for each chain, started from a seed
(``+seed``). Of the first 40 seeds, 19 leave every gate of the partition
closed after the launch, so that the capture edge clocks only the 105 flops
that no gate covers. The default seed 33 was picked from those 40 with the
expected-capture script below, because its capture edge clocks 4,097 of the
13,405 flops, 1,362 of them with a transition that the launch set off.

Three results are compared:

.. list-table::
   :header-rows: 1

   * - Run
     - Cell models
     - Delays
   * - zero-delay reference (Verilator, two-state)
     - Yosys's models from the kit's Liberty, clock gates and SRAMs from
       ``sim/``
     - none
   * - delay-annotated (Icarus, four-state)
     - the kit's own Verilog models, with specify blocks, and the SRAM models
       of ``sim/`` with a read path added
     - SDF from OpenSTA at SS
   * - expected capture (``scripts/loc_expect.py``, no simulator)
     - the kit's Liberty functions, read directly
     - none

The expected capture flattens the netlist, traces every chain from
``scan_in`` to ``scan_out`` through buffers and lockup latches, loads the
pattern, applies the last shift edge itself and then the two edges with
``scan_en`` low. A flop takes its next state only where its clock net rises,
so each clock gate passes or holds the edge by the enable that it latched
while ``clk`` was low. SRAM read data is taken as unknown, because nothing
tracks what the shift wrote into the macros, and so is every bit that it
reaches. A bit that one side does not know is counted and not compared, and
a chain with no known bit fails. Bits that Icarus leaves unknown are treated
the same way.

The SDF holds the SS cell delays (0.63 V, 100 C) from the kit's NLDM tables at
the extracted loads and slews, late values only, and the wire delays of the
final SPEF. The clock tree is in the netlist, so insertion delay and skew are
simulated too. Icarus cannot annotate this netlist as OpenSTA writes it, so
``scripts/loc_prepare.py`` rewrites the SDF. Escaped instance names are
replaced by plain ones in both files, since Icarus splits a name at every
dot. State-dependent arcs are merged into their slowest value. Each net's
slowest wire delay is added to its driver's arcs, because Icarus looks every
INTERCONNECT pin up by a linear search of the flat scope, which had not
finished on the partition in 17 minutes. Times are given in ns, since Icarus
mis-scales an SDF in ps. The delays are not a timing sign-off. They carry no
OCV derate, no clock uncertainty and no crosstalk. Icarus runs no setup or
hold check, so a late path shows only as a wrong captured bit. The FF corner
is not simulated, and the SRAMs' clock-to-output comes from their
typical-only Liberty.

Results on the final netlists of the partition (6f30a9b) and the top
(3ef415b), pattern seed 33:

.. list-table::
   :header-rows: 1

   * - Level
     - Flops on chains
     - Clocked at launch
     - Clocked at capture (with a launched transition)
     - Bits compared
     - Result
   * - ``ifc_carrier``
     - 13,405
     - 3,254
     - 4,097 (1,362)
     - 12,255 in all three, 1,150 depend on SRAM data
     - all three agree
   * - ``fortepiano_ifc``
     - 57,677
     - 17,089
     - 3,090 (790)
     - 56,909 against the expected capture, 768 depend on SRAM data
     - zero-delay run and expected capture agree; no delay-annotated run

The top has no delay-annotated run. Icarus took 2.9 GB to build the partition
and 27 minutes to annotate it, and the top holds four copies, which puts its
build near 12 GB and its annotation near two hours on this machine.
The zero-delay run of the top, compared with the capture worked out from the
Liberty functions, is therefore what was run at the top. Its four carrier
gates' enable copies take SI from D and sit on no chain, so the expected
capture takes their state from the last shift edge.

Each check was seen to fail. A captured bit of chain 3 flipped in the
partition's record fails both comparisons at flop 976 of 1,676, and a chain
length one short in the plusargs fails the chain check with 13 of 32 bits
wrong after the chain. The partition's delay-annotated run with the capture
edge 400 ps after the launch (``CAPTURE_PS=400``) fails on 750 captured bits
in all eight chains, which shows that the annotated delays reach the
captured state, and that at 941 ps they all arrive in time.

Transition-fault coverage needs an ATPG run over these netlists, and the
installed ATPG (ABC's ``&fftest``) does not finish at this size.
Its delay-fault mode (``&fftest -A 1``) ran for 300 s on the partition, with
the clock gates taken as open and the SRAMs cut out, and found no pattern. So
no transition-fault coverage figure is claimed. The
pattern above shows that capture works through the clock gates, not how many
faults a pattern set detects.

Classification with the default thresholds
------------------------------------------

``python3 model/test_model.py --confusion`` runs the whole chain (generator,
covariance, projection, moments, classifier) on 200 full PRGs for each rank
and modulation, at ``namp`` 2 and 16 and at ``yshift`` 9 to 12 (``--yshift``
takes other levels). Every level reuses the same draws, so only the
interferer's scale changes between them. At ``yshift`` 9 signal components
are 200 to 320 rms at rank 1 and 290 to 470 rms at rank 2, and each step of
``yshift`` halves them. Noise is 1.4 rms at ``namp`` 2 and 9.5 rms at
``namp`` 16. The study takes about a minute on four processes. At ``namp`` 2
and ``yshift`` 9:

.. list-table::
   :header-rows: 1

   * - Sent
     - Noise-like
     - QPSK
     - 16QAM
     - 64QAM
     - 256QAM
     - Rank 2 found
     - Right
   * - rank 1 QPSK
     - 0
     - 200
     - 0
     - 0
     - 0
     - 0
     - 100%
   * - rank 1 16QAM
     - 0
     - 0
     - 154
     - 39
     - 7
     - 0
     - 77%
   * - rank 1 64QAM
     - 0
     - 0
     - 33
     - 84
     - 83
     - 0
     - 42%
   * - rank 1 256QAM
     - 0
     - 0
     - 21
     - 56
     - 123
     - 0
     - 62%
   * - rank 2 QPSK
     - 0
     - 200
     - 0
     - 0
     - 0
     - 200
     - 100%
   * - rank 2 16QAM
     - 0
     - 0
     - 172
     - 27
     - 1
     - 200
     - 86%
   * - rank 2 64QAM
     - 0
     - 0
     - 40
     - 84
     - 76
     - 200
     - 42%
   * - rank 2 256QAM
     - 0
     - 0
     - 22
     - 62
     - 116
     - 200
     - 58%

With ``namp`` 16 at ``yshift`` 9, as in the workload, no row moves by more
than 5 PRGs. Rank and pair are right in every PRG at ``yshift`` 9, and at
``yshift`` 10 only 4 of 1,600 rank-1 PRGs read as rank 2. Further down, the
rank rule's limits in the specification take over. At
``namp`` 16 rank 1 reads as rank 2 in 2.0% of PRGs at ``yshift`` 11 and 3.5%
at 12, and at ``namp`` 2 in 0.8% and 9.6%, where the rounding of T' and not
the noise sets the smaller eigenvalue.

64QAM and 256QAM cannot be told apart at N of 240. Their kappas differ by
0.014, but the spread of the estimate over one PRG is about 0.035 (one
standard deviation) even along the true direction. With the true direction
the model classifies 41% to 43% of 64QAM and 54% to 60% of 256QAM PRGs
correctly, close to the chain's own figures. 16QAM is right 79% to 84% of the
time along the true direction.

Rank-1 channels
---------------

Three options of the same script study the guards on channels of rank 1,
each on its own draws. ``--rank1-channels`` uses the generator's channels on
a beam at full scale and counts the PRGs whose direction holds less than half
of the interferer. ``--between-beams`` draws ``H = h a^T`` with ``|h|`` from 0.3
to 1 of 300, 1,000 or 1,400 and port phases off the codebook's grid (a
dual-polarized pattern, or three free phases), a rank-1 QPSK interferer at
64 or 512 and noise of 0, 2 or 8 LSB. ``--small-channels`` uses the
generator's channels on a beam, between the beams and random, at ``hshift``
1 and 6 to 11 with ``yshift`` of ``10 - hshift`` (0 at most) and ``namp`` 2.
The last two run every draw with no guards, with the limit on v against
``g1 g2`` alone, with the limit against ``tr G`` added, and with the model's
own rule, and count PRGs whose sent layers reach the antennas. With the
model's rule no rank-1 PRG reads rank 2 between the beams at full scale, and
on small channels rank 2 is no more common than without guards except on
random channels at ``hshift`` 10 (111 against 104 of 240). Both take under a
minute on two processes.

The expected words of the cases follow the specification as written, so these
outcomes are part of what the testbench checks.
