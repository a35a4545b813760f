Design review
=============

The plan was reviewed before design work by engineers who had no part in it,
working concrete cases through it. A second review of the plan added the cases
S1 to S6. Each row gives the failing case, its severity, the fix now in the
specification, and the testbench run or flow step that covers it. Run names
are those of the testbench (``+test=NAME``), see :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At ``prg_count`` 1 with back-to-back bursts, symbol 4 starts about 64
       cycles before PRG 0's winner is written, so the moment unit would read
       covariance bits as the direction.
     - high
     - The moment unit starts PRG p of symbol 4 only after PRG p's moment word
       is written, and the stream backs up meanwhile. The winner write clears
       M2 and M4.
     - ``small_counts``, ``late_channel``
   * - R2
     - Clearing a carrier's enable stopped its clock before its synchronous
       reset could act, so TREADY stayed high into a stopped partition.
     - high
     - A partition's reset runs with its clock open, for 16 cycles at least,
       before the carrier sleeps. TREADY is low from the first reset cycle.
     - ``disable``, ``resets``
   * - R3
     - After a discard, the next slot took the rest of the bad slot's channel
       burst as its own, and every later slot used stale H without an error.
     - high
     - Each slot has one channel window, from the first beat of its symbol 3
       residual burst to its channel TLAST. A running slot keeps the beats
       and drops the rest once found bad, and a dropped slot drops them up to
       the TLAST or the next slot's start at the pins. A wrong channel length
       is an error.
     - ``errors``
   * - R4
     - Lookups before the first slot, beyond the count, after a count change
       or after a disable returned unwritten words as valid.
     - high
     - Read side per carrier, filled flag and count per bank, cleared by
       ``rst_n`` and disable. The lookup answers zero unless filled and in
       range, decided in the decode stage.
     - ``lookups``, ``disable``, four-state simulation
   * - R5
     - A rank-2 interferer measured along h1 alone lets layer 2 leak in, so
       QPSK reads about 1.28 and 16QAM about 1.51.
     - medium
     - The rank-2 direction projects layer 2 out,
       ``|h2|^2 h1 - (h2^H h1) h2``.
     - ``modulations``
   * - R6
     - At ``prg_count`` 1, the read of PRG 0 for the next symbol came before
       the write-back of the current one.
     - medium
     - Ingest and the moment unit read once per PRG, write back at its end,
       and forward their own pending write to the same word.
     - ``small_counts``
   * - R7
     - A registered ``scan_en`` reached the partitions one edge after the
       top, so launch-on-capture patterns failed.
     - medium
     - ``scan_en`` is a buffered static net at both levels, held by case
       analysis in each mode.
     - launch-on-capture simulation (``make loc-carrier``, ``make loc-top``)
   * - R8
     - Top-to-partition paths failed hold at FF and TREADY its budget,
       because the partition's registers sat about 100 ps later in the tree.
     - high
     - The top's tree is balanced to the partition's measured insertion
       delay, with port registers at their level's mean arrival.
     - flat timing across the hierarchy (not yet built)
   * - R9
     - Lookup port registers behind two gates reach about 195 ps of latency,
       leaving no margin on the 610 ps output budget.
     - medium
     - Lookup port registers sit at the mean arrival within 30 ps, behind at
       most one gate.
     - sign-off clocks and port budgets at the top (not yet run)
   * - R10
     - With SLVT at the cap, leakage alone would put idle near 15 to 18% of
       full load.
     - medium
     - RVT by default, LVT for timing, SLVT only where LVT cannot close.
     - power estimate from the placed netlists, SLVT share per level
   * - R11
     - The drop along the partition's M6 straps was counted at neither
       level.
     - medium
     - M7 straps cross the partition at a fixed pitch, and the partition's
       drop run is fed only at the crossings.
     - sign-off ir at both levels (not yet run)
   * - R12
     - The 10% derate of the typical-only SRAM views was applied to hold only.
     - low
     - The derate applies at every corner, in the flow and in sign-off.
     - placed timing with the flow's SDC
   * - S1
     - A 100 MHz carrier has 273 resource blocks, 136.5 PRGs. A real
       3,276-vector burst failed the length check, and a padded one put N
       at 240 for a PRG of 120 samples.
     - high
     - ``half_last`` makes the last PRG 12 vectors, sets the burst length
       and gives that PRG N = 120.
     - ``workload`` (137 PRGs with ``half_last``)
   * - S2
     - A burst error after the slot's channel burst made the carrier drop
       the next slot's channel burst, and so on for ever.
     - high
     - A slot's window whose channel TLAST was taken stays closed for the rest
       of the slot, so a later discard drops no channel beats.
     - ``errors`` (error in symbol 7)
   * - S3
     - The reported power scaled with the length of the 12-bit direction,
       up to 6 dB between equal interferers.
     - medium
     - ``|d|^2`` is kept in the moment word and the power is
       ``M2 / (N |d|^2)``.
     - ``modulations``, model checks
   * - S4
     - Scoring on ``H^H R H`` alone picked the wrong precoder on a
       correlated channel.
     - medium
     - Scores are normalized by the channel gain ``w^H H^H H w``, 40 more
       complex MACs (144 at two columns is 72 cycles).
     - ``modulations``, model checks
   * - S5
     - The rank-2 direction borrowed the moment unit's multipliers, which
       are busy with PRG 0 of symbol 4 when PRG 136's direction is formed.
     - medium
     - The projection forms the direction on its own complex multiplier.
     - ``workload``, ``late_channel``
   * - S6
     - IR activity averaged over symbols 0 to 3 counts the projection
       arrays at a quarter of their symbol 3 current.
     - medium
     - Drop activity is taken from symbol 3 with all four projections
       running. The power ratios keep their full-load window.
     - sign-off ir with the symbol 3 window (not yet run)

The model study in :doc:`verification` found three weaknesses of the
specification's algorithm that are still open.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - On random 4x4 channels a rank-1 interferer is called rank 2 in 27 to
       32% of PRGs, because the beams' gains differ by a factor of about 6
       and the rank rule assumes equal gains. Those PRGs then read as
       noise-like.
     - high
     - Rank 2 wins only when the best pair's two eigenvalues of
       ``G2^-1 P2`` are within a ratio of about 0.008 of each other
       (``4 d v / u^2`` against ``RANK2_THRESHOLD``, see the specification's
       rank rule). The model and the RTL call no rank-1 PRG of the study rank
       2 (29.6% before at namp 2).
     - model study (``model/test_model.py --confusion``), self-test of
       unequal beam gains, ``sweep_rank1``
   * - M2
     - The best rank-2 pair is wrong in about 20% of rank-2 PRGs with little
       noise, so layer 2 leaks into z and QPSK reads a kappa up to 1.53.
     - medium
     - Pairs are scored by the whitened capture ``tr(G2^-1 P2)``, formed
       from the cross forms of P and G. The model finds the true pair in
       every rank-2 PRG of the study (17.2% wrong before), and the RTL
       matches the model bit for bit.
     - model study, self-test of the pair score, ``sweep_rank2``
   * - M3
     - 64QAM and 256QAM differ in kappa by 0.014, while one PRG's estimate
       over 240 vectors spreads by about 0.035, so they are told apart in
       only 40 to 60% of PRGs.
     - low
     - None within one PRG. The detector can average the reported kappa over
       PRGs.
     - model study

Review of the rank rule
-----------------------

The rank rule of rows M1 and M2 changes the architecture, so it was reviewed
like the plan, by a reviewer who had no part in it and got the requirements
and the changed sections of the specification. INR is per receive antenna.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A rank-1 interferer below about 15 dB INR is called rank 2, since the
       smaller eigenvalue of its pair is then the noise. Where its beam is
       the pair's second layer, the direction projects it out and the PRG
       reads as noise (64QAM on beam 2 at 10 dB, 20 of 20 PRGs).
     - high
     - Rank 2 also needs the smaller eigenvalue above twice the noise
       outside the pair, taken from the trace of R (the specification's
       rank rule). This takes rank 1 read as rank 2 at namp 16 and 11 dB
       from 93.5% to 3.5% (record 18). The scorer runs the test in its rule
       phase on the column, cut lane and compare that it already has, in 69
       of the 96 cycles (63 before), and the partition grows by 821 cells to
       77,796 against 78,000. Rounding of T' still limits both tests below
       about 60 LSB rms with little noise.
     - model study at yshift 9 to 14 (record 18), rank compare self-tests,
       ``near_noise`` in the modulations run, which fails on the scorer
       without the test
   * - V2
     - A channel of rank 1 (H = h a^T): a null beam with g clamped to 1
       wins rank 1 on the rounding of T', or a pair with det(G2) near 0
       wins rank 2, and the direction is zero or the interferer is
       projected out (43 of 78 PRGs at 40 dB).
     - high
     - A beam whose gain is at most 8 bits shorter than ``tr(G)`` scores
       n = 0, and a pair scores u' = 0 when a layer is such a beam or
       ``L(v) <= L(g1) + L(g2) - 8`` (the specification's guards). In the
       model the proposed 2^-12 of g1 g2 still lost 32 of 142 PRGs, since
       the 12-bit cuts leave v an error of about 2^-10 of g1 g2. On
       line-of-sight channels the direction was lost in 116 to 123 of about
       130 rank-1 PRGs from 47 to 19 dB, and is now lost in none (record
       18). Random channels leave nothing out. The scorer adds no step, and the
       partition grows by 100 cells to 77,896 against 78,000.
     - ``rank1_channel`` and ``guard_edges`` in the modulations run, which
       fail on the scorer without the guards, model study
       ``--rank1-channels``, guard self-tests
   * - V3
     - On correlated channels (0.9 at the handset, 0.3 within a
       polarization, 30 dB) the true rank-2 pair wins in 5 of 100 PRGs and
       33 of 60 rank-1 PRGs read rank 2, because a near-singular G2
       magnifies the rounding of T', of the 181/256 rotation and of the
       12-bit cuts.
     - high
     - Open. On two such draws of the model (every two receive antennas
       at 0.9, or 0.9 to the power of their distance, 29 dB) the true pair
       wins in 153 and 174 of 200 rank-2 PRGs and 13 and 11 of 200 rank-1
       PRGs read rank 2, while a floating-point pair score on the same R
       and H finds every pair. The review's 5 of 100 was not reproduced.
       Rounding T' to nearest alone gives 153 and 175 pairs, and a rotation
       constant of 46341/2^16 alone 152 and 176 (record 18). The 12-bit
       mantissas of the pair path set the limit, with 176, 186 and 196 true
       pairs at 13, 14 and 16 bits on the first draw, at an estimated 1,200
       cells a bit against the 55 now left. Until then the study's limit is
       uncorrelated channels.
     - model study of record 18 (its script is not kept)
   * - V4
     - The margins behind the default of 8 rest on the model's generator
       (namp, yshift), which the text does not define. A noise-free rank-2
       interferer has r below 0.008 with a probability of 7.4e-5.
     - medium
     - The specification's rank rule now gives the limits of both tests in
       LSB rms per residual component and in INR per antenna.
     - model study
   * - V5
     - The compare could be read on mantissas or on values, and the two
       readings disagree in 137 of 200 PRGs at 15 dB.
     - low
     - The specification now says values (``f * 2^e``), strict, equality
       giving rank 1, as the model and the RTL do.
     - ``tiny_ranks``, scorer harness in ``tests/formal``
   * - V6
     - The eigenvalues were described as s times the layer gains, which
       holds only for a diagonal G2.
     - low
     - Worded as s times the eigenvalues of G2.
     - none needed
   * - V7
     - The text gives no schedule, so the 96-cycle PRG interval cannot be
       checked from it.
     - low
     - The scorer takes 69 of the 96 cycles (record 18). The workload run
       measures the interval at the ports.
     - ``workload`` (``FIGURE prg_cycles``)

Review of the guards
--------------------

The guards of row V2 change the rank rule again, so they were reviewed the
same way, by a reviewer who had no part in them, from the requirements and
the changed sections of the specification. The reviewer worked cases by hand
and in a second implementation of the hypothesis search written from the
text alone. It agrees with the model on 100,000 random and edge inputs, in
index, rank, kept hypotheses and pairs, cut pair scores, rank tests and
direction. The standard study (``--confusion``) is the same row for row with
and without the guards, and nothing is left out on 3,000 uncorrelated
full-scale channels. On the correlated channels of V3 some pair is left out
in 15 and 53 of 3,000 channels, so a rank-2 interferer on that pair would
read rank 1.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V8
     - A rank-1 channel whose port response lies between the codebook's
       beams. With ``H = h a^T`` rounded, h = (1000, 1000i, -700 + 700i,
       500 - 800i), port phases of 0, 0, -22.5 and -292.5 degrees and a
       noiseless QPSK interferer on hypothesis 0, pair 38 (layers 12 and 30
       at 2% and 13% of ``tr G``) has v of 26,487 against a limit of 16,384
       where det(G2) is 0. It passes both rank tests and wins rank 2, and
       its direction holds none of the interferer. Main's rule gives rank 1
       there. On dual-polarized line-of-sight channels with random phases,
       42 of 758 rank-1 PRGs read rank 2 and lose the direction this way
       (195 without the guards), and 60 of 999 with four free port phases
       (264). The generator's rank-1 channels lie on the beams' grid, where
       it does not happen.
     - high
     - A pair is also left out when
       ``L(v) + 2 sG <= max(L(tr G) - 10, 3) + L(gmax)``, gmax being the
       larger g of its two layers (the specification's guards), since the odd
       rotations move v by about ``2^-10 tr G (g1 + g2)``. In the model study
       (``--between-beams``, 2,000 draws of each kind) rank 2 on such
       channels goes from 119 of 1,788 dual-polarized and 92 of 1,978
       free-phase PRGs (513 and 515 without the guards) to none, and no
       direction is lost. The worked case now gives rank 1 with the
       interferer along d. The standard study is the same row for row, and
       on random channels every sent hypothesis still wins at ``hshift`` 1.
       The scorer forms the limit in its group stage and carries it with the
       pair as one 5-bit length. It adds no step (69 of 96 cycles), and the
       partition grows by 49 cells to 77,945 against 78,000 (record 19).
     - ``between_beams`` in the modulations run, whose 7 rank-2 words the
       earlier scorer fails, ``guard_edges``, worked case and guard
       self-tests, model study ``--between-beams``
   * - V9
     - Small channels. Below a ``tr G`` of about 2^13 the floors of the odd
       rotations (up to 8 LSB in each g) decide v, and below 256 nothing is
       left out. On the generator's rank-1 channels at ``hshift`` 7, 8 and
       9 (median ``tr G`` 2,650, 674 and 176), 42 of 240, 97 of 234 and 158
       of 234 PRGs read rank 2 with the guards, against 39, 66 and 106
       without them. At ``hshift`` 6 and below at most 1 does.
     - medium
     - The limit of V8 never asks v for less than 2^3 to 2^4 of gmax (its
       floor of 3), which sets it below a ``tr G`` of 8,192. In the model
       study (``--small-channels``) rank 2 on the generator's rank-1
       channels at ``hshift`` 7 to 11 (median ``tr G`` 2,800 to 16) falls
       to 5, 5, 0, 1 and 0 of about 190 PRGs, against 39, 73, 141, 129 and
       103 with the earlier guards and 29, 67, 107, 130 and 104 without any.
       Between the beams at ``hshift`` 6 to 10 it is 29 to 117 of 240, below
       the 75 to 162 without guards. On random channels rank 1 read as rank
       2 is unchanged up to ``hshift`` 9 and is 111 against 104 of 240 at
       ``hshift`` 10, the one setting in which the guards still raise it.
       Rank 2 keeps its count up to ``hshift`` 10, and at ``hshift`` 11
       (H entries of -1 and 0) falls from 170 to 79 of 240. A floor of 4
       removed rank 2 on rank-1 channels entirely but left out most true
       pairs below a ``tr G`` of about 64. On small rank-1 channels the
       rank-1 choice still loses the direction in 27 to 77 of about 190
       PRGs at ``hshift`` 7 to 9, which no limit on v changes. The floor
       costs no cells beyond those of V8 (record 19).
     - ``guard_edges``, whose words move with the floor either way,
       ``guard_corners`` (carriers 1 and 3), model study
       ``--small-channels``, guard self-tests
   * - V10
     - The text called a rank-1 hypothesis a beam, while the codebook's
       beams are the eight ``v_m``, and left the reader to find which
       hypothesis each layer of a pair is (layer 2 of pair 32 is hypothesis
       18). It used u' before defining it, put the limit on g between 2^-9
       and 2^-7 of the mean gain where it lies between 2^-8 and 2^-7, held
       the limit on v above the error in v although only the 12-bit cuts
       are below it (V8), and did not say that a left-out hypothesis 0 wins
       when every kept n is 0.
     - low
     - Reworded in the specification's guards, with the layers of each
       pair, the tie, and the ``tr G`` of 256 below which nothing is left
       out.
     - second implementation in ``python3 model/test_projection.py``
   * - V11
     - No case decided the tie that a left-out hypothesis wins, or the
       clamp of g before its length. A scorer that dropped left-out
       hypotheses from the maximum, or took the length of g before clamping
       it, matched every case's words (second implementation with each
       change, on every PRG of every case). Dropping left-out pairs from
       their maximum cannot be seen at the ports, since a best pair with u'
       of 0 gives rank 1 either way.
     - medium
     - Case ``guard_corners``: hypothesis 0 wins the tie while left out in
       4 PRGs, and 7 rank-1 winners have a g of 0 or below that the clamp
       keeps under an 8-bit ``tr G``. Its 5 rank-2 winners of that kind are
       gone since the floor of V9 leaves out every pair with a layer of g
       1. The bench passes at both levels, and record 19 gives the errors
       of main's scorer.
     - ``guard_corners`` in the modulations run, guard self-tests of the
       second implementation
