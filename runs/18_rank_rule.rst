Rank rule and pair choice
=========================

The model study showed two faults of the projection's scores (review rows M1
and M2). On random 4x4 channels a rank-1 interferer was called rank 2 in
about 30% of PRGs, and the best rank-2 pair was the wrong one in about 17% of
rank-2 PRGs. Both came from scoring a pair by the sum of its layers' n over
the sum of their g. Beam gains on a random channel differ by a factor of about
6, so a pair that holds the interferer's beam and a strong second beam reads
close to twice the rank-1 score, which the old threshold of 1.5 took for a
second layer. The same sum favours a pair that sees the strongest beam of a
rank-2 interferer twice over the true pair.

The specification now scores a pair by its whitened capture
``tr(G2^-1 P2)``, the sum of the generalized eigenvalues of its 2x2 port
covariance and gain matrices, and calls rank 2 only when the smaller
eigenvalue is not small against the larger one. Rank-1 scores are unchanged.
The rule is in the specification (78ce98f) and the bit-exact model and cases
follow it (a8bcf8c). The RTL still has the old rule.

Rules tried
-----------

We tried three rank tests on the same pair choice, first in floating point on
the integer P and G of the model. All three pick the true pair in every
rank-2 PRG. They differ only in the rank test. The study set is the 3,200
PRGs of ``model/test_model.py --confusion``, and three more seeds of the same
study give 12,800 PRGs in all.

.. list-table::
   :header-rows: 1

   * - Rule
     - Rank 2 when
     - Rank 1 as 2, namp 2
     - Rank 1 as 2, namp 16
     - Rank 2 as 1
   * - A
     - lmin > 4 N0, with N0 from ``tr(R) / 2^15 - (l1 + l2)``
     - 48.1%
     - 0.5%
     - 0
   * - B
     - lmin / lmax > 0.008
     - 0
     - 0
     - 0
   * - C
     - ``l1 + l2`` exceeds the best rank-1 score by 4 N0
     - 48.2%
     - 0.5%
     - 0

A and C fail at namp 2 because the noise is below what P can resolve. T'
drops 15 bits, and its rounding leaves an error of about 1e-3 in every
eigenvalue, while N0 is about 1e-4 at namp 2 and 4e-3 at namp 16 (the
interference reads 5 to 70). The noise estimates at namp 2 came out between
-1e-3 and 2e-3. B compares the eigenvalues with each other, so it needs no
noise reference and works at both levels. We chose B.

Integer arithmetic
------------------

The pair terms are cut with one shift per matrix, so that the products of
P's and G's mantissas add without alignment. The width of those mantissas
decides the result, over the 12,800 PRGs with the threshold at 8. The last
two columns give the extremes of ``4 r / (1 + r)^2`` (r = lmin / lmax) that
the threshold of 8/256 = 0.031 has to separate.

.. list-table::
   :header-rows: 1

   * - Magnitude bits
     - Rank 1 as 2
     - Rank 2 as 1
     - Wrong pair
     - Highest at rank 1
     - Lowest at rank 2
   * - 9
     - 0.75%, 0.78%
     - 0.19%, 0.22%
     - 0.69%, 0.91%
     - 0.155
     - 0
   * - 10
     - 0.09%, 0.16%
     - 0.03%, 0
     - 0.12%, 0.25%
     - 0.092
     - 0.017
   * - 11
     - 0
     - 0
     - 0, 0.03%
     - 0.027
     - 0.051
   * - 12 (chosen)
     - 0
     - 0
     - 0
     - 0.019
     - 0.047
   * - 15
     - 0
     - 0
     - 0
     - 0.024
     - 0.079
   * - floating point
     - 0
     - 0
     - 0
     - 0.024
     - 0.083

Two figures are given where namp 2 and namp 16 differ. With 12 bits the
integer rule picks the same pair as the floating-point one in all 6,400
rank-2 PRGs (8 rank-1 PRGs differ, where the pair does not matter), the best
pair's ``u / v`` is within 1.0% of ``tr(G2^-1 P2)``, and ``4 d v / u^2``
is within 0.012 of its floating-point value at rank 1 and 0.037 at rank 2
(median 0.0004). The ill-conditioned rank-2 pairs lose most to the cut,
because d and v cancel there. The default threshold of 8 is near the
geometric mean of 0.019 and 0.047.

Confusion study
---------------

``python3 model/test_model.py --confusion --jobs 4``, 200 PRGs for each rank,
modulation and namp. The before figures come from the model of 05204ac run
under the study of a8bcf8c, which only adds the count of wrong pairs.

.. list-table::
   :header-rows: 1

   * - namp
     - Commit
     - Rank 1 as 2
     - Rank 2 as 1
     - Wrong pair
   * - 2
     - 05204ac
     - 29.6%
     - 0
     - 17.2%
   * - 2
     - a8bcf8c
     - 0
     - 0
     - 0
   * - 16
     - 05204ac
     - 29.8%
     - 0
     - 17.0%
   * - 16
     - a8bcf8c
     - 0
     - 0
     - 0

Rank-1 PRGs that were called rank 2 used to read noise-like (11 to 18 PRGs per
modulation) and now read their class. Rank-2 QPSK is right in every PRG
instead of 94%. From the study at a8bcf8c::

   namp rank sent     noise  QPSK 16QAM 64QAM 256QAM  rank2  pair  right
      2    1 QPSK         0   200     0     0      0      0     0   100%
      2    2 QPSK         0   200     0     0      0    200     0   100%
     16    1 16QAM        0     0   153    39      8      0     0    76%
     16    2 64QAM        0     0    35    84     81    200     0    42%

16QAM, 64QAM and 256QAM are still confused with each other as row M3
describes.

The ratio test has a price. A rank-1 interferer whose smaller eigenvalue is
the noise reads as rank 2 once the noise is no longer small against the
interference. With ``yshift`` 11 and namp 16 (about 20 dB) the rule calls 31%
of rank-1 PRGs rank 2, and 93% with ``yshift`` 12. A noise test added to the
ratio test (lmin > 4 N0 as well) brings this to 0.2% and 0.8% in floating
point, and leaves every figure at ``yshift`` 9 at 0. It needs ``tr(R)`` in the
scorer and an aligned subtraction of ``l1 + l2`` from it, so we left it out
at first. The section on the noise test below adds it.

Cost
----

The scorer must form the cross forms of P and G for every pair in its two
cycles (four more term selects and two more sums), cut four values per matrix
where it cut three, and form u and v with four 12- to 13-bit products a pair.
The rank-2 sum and its cut go. d is formed once a PRG for the best pair on
the same multipliers, and the rank rule keeps its three multipliers with new
operands. We synthesized pieces with ``flow/synth.tcl`` at a8bcf8c to price
them, each with registers on its inputs and output:

.. list-table::
   :header-rows: 1

   * - Piece
     - Cells
     - Flops among them
   * - ``ifc_proj_score`` as it is
     - 20,724
     - 2,068
   * - 12x12 column and 24-bit adder
     - 919
     - 92
   * - 13x13 signed column and 26-bit adder
     - 1,160
     - 100
   * - 41-bit term select, eight codes
     - 719
     - 212
   * - 48-bit prefix adder
     - 666
     - 144
   * - one 48-bit cut lane
     - 732
     - 123

From these the new logic comes to about 7,000 cells, within 6,000 to 8,000.
The largest items are the four products (about 2,800), the four term selects
(1,300), the two cross-form sums (1,700), the extra cut lane with the shared
shift (1,100) and the cut of u and v (400), less the rank-2 sum (700). That
takes the partition from 76,718 cells to about 83,700 against its ceiling of
78,000. The scorer's 48-bit forms are what make it costly. Mantissas of 10
bits would save about 1,000 cells at the error rates in the table above.

The schedule stays inside the PRG interval. The cross forms' diagonal term
needs two more cycles of P and G reads (36 in place of 34), which the MAC
covers with two of its about 13 spare cycles. The products add about five
stages behind the cut and the rank rule about four cycles, so scoring takes
about 65 of its 96 cycles.

RTL
---

The scorer of commit 51286f1 forms the new rule at about the cost of the old
one. Each pair still takes two cycles, P and then G, on one datapath, and a
PRG now takes 63 of its 96 cycles. The straightforward datapath would have
added about 7,000 cells, so we looked for room in the scorer itself as well.

Stage 1 selects the four real terms of the odd pairs as before and the
imaginary parts of pairs 0 and 5 with a second eight-way select (codes
k + 2 and k - 2, the first taken negated). Pairs 1 and 4 have even codes, so
both their terms are x or y, and stage 2 takes them straight from P and G,
which holds reading for one more cycle (35 in place of 34). Stage 2 keeps
``trace + 2 (t03 + t12) - 8`` in carry-save form and adds the four flipped
terms and both parts of the cross form, one prefix adder each. Stage 3 forms
both quadratic forms with a 4:2 compressor and a prefix adder each, so the
forms take three stages where they took four, and the rank-2 sum is gone.
The constant -8 is given back in the first layer's count, so neither form
needs a negative small row. The trace and ``dA`` are formed in SETUP and
TRACE on one compressor and adder per matrix. Every value of the datapath
stays below 2^44 in magnitude (a form is below ``2^41 + 12 * 2^39.5``), so
it is 45 bits wide where it was 48.

The cross form is cut a stage ahead of the forms, in signed lanes that cut
``-v - 1`` for a negative v. The cut now shifts by whole bytes in its first
stage and registers a 19-bit window, where it registered the whole value. The
shared shift of each matrix is found while the forms are normalized, as M,
the largest of 12 and the four bit lengths, and each mantissa is then shifted
right by M less its own length. The pair column is two two-term Booth
columns, as the MAC's are, that meet in the adder stage: u in the cycle after
the G group and v in the next, with the G group as the Booth operand both
times. One 28-bit cut lane takes u and v in turn.

The two layers of a pair are compared on a one-term column over two cycles,
by the rules of the compare, and only the better layer goes on. With no loop
around it one multiplier is enough, and one compare then serves the rank-1
and the rank-2 maxima on alternate cycles, so two of the three compares and
the merge are gone. A rank-2 candidate carries its P group along, which the
best pair keeps for d.

In the rule, the best P group is loaded into the G group registers, so that
v of it is d, and then ``(d', v')`` and ``(u', u')``, whose v are the two
products. u' and v' enter the compare at ``e_u + sP - sG`` and ``e_v``, and
d' at ``e_d + 2 (sP - sG)``, which scales both sides of the rule by the same
power of two. The threshold is shifted to put its leading one at bit 4 and
multiplies u'^2 one bit a cycle. Every mantissa is 0 or has its leading one
at bit 11, so ``x = d' v'`` has it at bit 22 or 23 and ``y`` at bit 26 to 28.
With g the exponent gap, ``x 2^g > y`` holds for g of 7 or more, fails for 2
or less, and otherwise takes one compare of x shifted by g against y. This
replaces ``ifc_proj_shift_compare``, whose two normalizers came to 1,200
cells. A script of the rule against exact fractions agreed on 300,063
cases, 63 of them exact ties.

Cells, sign-off's count without buffers and ties, with ``flow/synth.tcl``
for the scorer alone and ``make synth-carrier`` for the partition:

.. list-table::
   :header-rows: 1

   * - RTL
     - Scorer alone
     - Partition
   * - old rule (23b8e3c)
     - 19,155
     - 77,036
   * - first new scorer (c54f236)
     - 20,512
     - 78,799
   * - one compare, split pair column (7bc7f10)
     - 19,911
     - 77,681
   * - rule compare in place (51286f1)
     - 19,400
     - 77,370

Sign-off's size check on the last netlist::

   PASS  size         2 of 2 items passed, 21 s
   figures: synth_cells=83010

The old RTL gave 77,036 cells in this run of the flow against the 76,718 of
the layout of 6f30a9b. The mapping moves the count by a few hundred cells
between runs, and the scorer alone moved by that much between versions that
differed in a few dozen flops, so only the partition's count was taken as
the result. The 630 cells of room under 78,000 are about twice that spread.

Timing was checked only on synthesized netlists, with OpenSTA at SS, LVT,
ideal clocks and no wires, before any repair. On the scorer alone the worst
stage of the old RTL reads 735 ps and of the new one 892 ps (the pair
column), while the MAC's two-term column reads 1,070 ps in the same setup.
On the partition with ``sdc/ifc_carrier.sdc`` in ``func``:

.. list-table::
   :header-rows: 1

   * - Netlist
     - WNS (ps)
     - Worst scorer endpoint (ps)
     - Scorer endpoints failing
   * - old rule (23b8e3c)
     - -276.3, MAC column
     - +124.4, a compare's ``use_sign``
     - 0
   * - 51286f1
     - -286.7, MAC column
     - -135.2, pair column ``column_sum[24]``
     - 26 (pair column and the compare's exponent stage)

The new scorer's paths stay inside the MAC's, which the flow's repair closes
today, but whether repair closes them too is unchecked until the partition
is placed. At 7bc7f10 the second form had read -230 ps, one inverter
driving the 40 sign bits of its small row, which the constant -8 removed.

A scorer-level testbench in the build folder (not kept in the repository)
drove 2,300 PRGs of the stimulus generator through ``ifc_proj_score`` against
``project``, 800 of them on tiny channels with 66 ties for the best rank-1
score and 25 for the best pair, at thresholds 0, 1, 8, 12 and 31, and every
winner matched.

Sign-off's bench check at the top (``signoff/fortepiano_ifc.toml``) passes
14 of its 16 items, among them workload with ``prg_cycles`` 96,
modulations, small_counts and both sweeps on the rebuilt cases. The resets
and registers runs fail only where they read the reset value of
``RANK2_THRESHOLD``, which the testbench still expects at 12 while the
interface gives 8::

   fail run/test=registers: BENCH FAIL, after: ERROR cycle 144: reset value: register 028 reads 00000008, expected 0000000c under mask ffffffff

Those are all 14 errors of the two runs. The partition's bench check
(``signoff/ifc_carrier.toml``) fails the same two runs in the same way. With
a copy of the testbench that expects 8 at its two reads of the reset value,
all 12 runs pass. The testbench itself was left as it is.

The formal harness of the score unit now holds the threshold at its
default of 8, mutant 18 of the partition's old draw was moved to the same
place in the adder of the new threshold product, and mutant 15 and its
harness went with ``ifc_proj_shift_compare``. ``tests/formal/mutant_proof.py``
gives, on 51286f1:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - 18 (score unit, threshold 8)
     - undecided, 4,342 registers then 2,183, no trace in 90 cycles
   * - 18, control
     - trace in frame 1
   * - 12 (projection)
     - undecided, 16,550 registers, no trace in 40 cycles
   * - 12, control
     - trace in frame 2

Mutant 18 is inert at the default because a normalized threshold of 16 only
adds u'^2 once and doubles it, and neither a square nor a doubled value has
the two bits that the forced carry needs. The 90-cycle search was run by hand
on the reduced miter.

Not done
--------

The testbench still expects ``RANK2_THRESHOLD`` to reset to 12, so the
resets and registers runs fail at both levels until it reads 8. For the same
reason the partition's mutant draw, which needs every run to pass, could not
be taken again, and the draw of the old score unit no longer matches its
code. Gate-level simulation, equivalence and coverage were not run on the new
RTL. Timing is known only from unplaced, unrepaired netlists, where 26
endpoints of the new scorer fail at the partition (worst -135.2 ps) inside
the MAC's -286.7 ps. The partition has 630 cells of room, about twice the
spread of the mapping between runs. The rule was studied only at ``hshift`` 1
on the random channels of the stimulus generator.

Noise test
----------

The ratio test alone calls a rank-1 interferer near the noise rank 2 (review
row V1). The smaller eigenvalue of the pair that holds its beam is then the
noise, so r is about ``N0 / (s g)`` and passes 0.008 once the interferer is
less than about 15 dB above the noise per antenna. Where the beam is the
pair's second layer, the direction projects the interferer out and the PRG
reads noise-like.

The specification now adds a noise test on the best pair: the smaller
eigenvalue must exceed ``A - (l1 + l2)``, twice the mean power of the two
dimensions outside the pair, with A the covariance trace ``tr(R) * 2^-15``
in the units of P. It squares out to ``3 S > 2 A`` and
``(2 S - A) (S - A) + l1 l2 > 0`` with ``S = l1 + l2``. In integers, with t'
the trace cut to 12 bits, ``a = u' * 2^15`` and b the cut of ``t' * v'``,
rank 2 needs

``1024 d' v' > RANK2_THRESHOLD u'^2`` and ``3 a > 2 b`` and
``2^30 d' v' > (2 a - b) (b - a)``

every compare strict and on values. The test is in the specification
(7a4c0ae), in the model and cases (3896c96) and in the scorer's RTL (section
*Noise test in the RTL*). At high INR the ratio test decides, and the noise
test passes because A hardly exceeds S. Near the noise the noise
test decides. Rule A of the first trial failed at namp 2 because rounding
sets its noise estimate there, and at yshift 9 to 11 the ratio test now
covers that case.

We took the factor of 2 on the noise from a floating-point run of the study
with three factors, on the integer P and G. Each cell gives rank 1 as 2 and
rank 2 as 1 in percent at namp 16.

.. list-table::
   :header-rows: 1

   * - yshift
     - lmin > 1.5 N0
     - lmin > 2 N0
     - lmin > 3 N0
   * - 11
     - 6.0 / 0
     - 1.9 / 0
     - 0.5 / 0
   * - 12
     - 11.4 / 0.2
     - 3.2 / 0.2
     - 1.0 / 0.5
   * - 13
     - 13.5 / 1.2
     - 5.4 / 4.0
     - 3.0 / 13.0
   * - 14
     - 16.8 / 14.9
     - 6.0 / 35.1
     - 2.0 / 73.2

A factor of 2 keeps rank 2 down to about 8 dB and needs only small integer
coefficients.

Before and after
----------------

``python3 model/test_model.py --confusion --jobs 4 --yshift 9 10 11 12 13
14``, 200 PRGs for each rank, modulation, namp and yshift, the same draws at
every yshift. Each cell gives the rule of 05204ac, rule B (a8bcf8c) and the
combined rule, in percent. The pair choice is the same for B and the combined
rule, so the last column has two figures. INR is per antenna for rank 1,
averaged over the modulations, and 3 dB higher for rank 2. The figures of
05204ac and a8bcf8c come from their models run under this study.

.. list-table::
   :header-rows: 1

   * - namp
     - yshift
     - INR (dB)
     - Rank 1 as 2
     - Rank 2 as 1
     - Wrong pair
   * - 2
     - 9
     - 45
     - 29.6 / 0 / 0
     - 0 / 0 / 0
     - 17.2 / 0
   * - 2
     - 10
     - 39
     - 29.8 / 0 / 0
     - 0 / 0 / 0
     - 17.2 / 0
   * - 2
     - 11
     - 33
     - 29.6 / 0.8 / 0.8
     - 0 / 0 / 0
     - 17.1 / 0
   * - 2
     - 12
     - 27
     - 29.8 / 10.0 / 9.6
     - 0 / 0.1 / 0.2
     - 17.1 / 0.5
   * - 2
     - 13
     - 21
     - 30.5 / 36.5 / 34.4
     - 0 / 0.1 / 0.8
     - 17.6 / 1.6
   * - 2
     - 14
     - 15
     - 31.9 / 63.8 / 58.0
     - 0 / 0.5 / 3.6
     - 18.6 / 15.2
   * - 16
     - 9
     - 29
     - 29.8 / 0 / 0
     - 0 / 0 / 0
     - 17.0 / 0
   * - 16
     - 10
     - 23
     - 29.8 / 1.4 / 0.5
     - 0 / 0 / 0
     - 17.2 / 0
   * - 16
     - 11
     - 17
     - 30.2 / 32.0 / 2.0
     - 0 / 0 / 0
     - 17.9 / 0
   * - 16
     - 12
     - 11
     - 31.4 / 93.5 / 3.5
     - 0 / 0 / 0.2
     - 17.8 / 0
   * - 16
     - 13
     - 5
     - 37.5 / 99.9 / 5.4
     - 0 / 0 / 4.1
     - 18.5 / 2.1
   * - 16
     - 14
     - -1
     - 62.1 / 100 / 6.0
     - 0 / 0 / 35.2
     - 22.1 / 16.9

At namp 16 the combined rule brings rank 1 as 2 from 32% to 2.0% at yshift 11
and from 93.5% to 3.5% at 12. It gives up rank 2 in 4.1% of PRGs at about
8 dB and 35% at about 2 dB, which is the noise test working as intended.
The wrong pairs at the lowest levels come from the pair score, which both
rules share, and not from the rank rule.

At namp 2 and yshift 12 to 14 neither test separates the ranks. The interferer is then 32
to 8 LSB rms per component, and the rounding of T' sets the smaller
eigenvalue near 1e-3 while the noise is 1e-4. In the rank-1 PRGs read as rank
2 at yshift 12, lmin has a median of 1.5e-3 and ``A - S`` of -1.5e-3, so the
pair reads more power than the trace holds.

The 2 to 6% left at namp 16 comes from the same rounding. We took five such
PRGs at yshift 11 and formed their eigenvalues from R itself. With the exact
T, lmin is 3.5e-3 to 4.5e-3 and the noise outside the pair 3.9e-3 to 4.3e-3,
so the noise test fails as it should. With T' the same PRGs read lmin of 5.9e-3
to 6.8e-3 and noise of 1.9e-3 to 3.4e-3. ``T >>> 15`` rounds down, and the
bias moves power into the pair. We tried the combined rule with T' rounded
to nearest (``(T + 2^14) >>> 15``) in a copy of the model. Each cell gives
rank 1 as 2, rank 2 as 1 and wrong pair in percent.

.. list-table::
   :header-rows: 1

   * - namp
     - yshift
     - T' rounded down
     - T' rounded to nearest
   * - 2
     - 12
     - 9.6 / 0.2 / 0.5
     - 3.0 / 0 / 0
   * - 2
     - 13
     - 34.4 / 0.8 / 1.6
     - 19.8 / 0.6 / 0.4
   * - 2
     - 14
     - 58.0 / 3.6 / 15.2
     - 44.4 / 1.9 / 5.4
   * - 16
     - 11
     - 2.0 / 0 / 0
     - 0.4 / 0 / 0
   * - 16
     - 12
     - 3.5 / 0.2 / 0
     - 0 / 0 / 0
   * - 16
     - 13
     - 5.4 / 4.1 / 2.1
     - 0.9 / 3.4 / 0.6
   * - 16
     - 14
     - 6.0 / 35.2 / 16.9
     - 1.8 / 42.0 / 9.0

Rounding to nearest is a preset of 2^14 in the T accumulators, but it
changes the projection and every case, so it is not part of this change.

Hardware
--------

Before the RTL was written, the test was priced as pieces. It runs once a
PRG on the best pair in the scorer's RULE phase, after d', and needs:

* ``tr(R)``, 25 bits, summed from the four diagonal fields as the
  projection reads them,
* the cut of ``tr(R)`` to 12 bits, on the scorer's cut lane, which is idle
  after the last pair,
* two products, ``t' * v'`` (12 x 12) and ``(2a - b)(b - a)`` (12 x 11), on
  the rule's multipliers, while ``d' * v'`` comes from the ratio test,
* b normalized by one bit, and the compares of a with b and of 3a with 2b,
* ``2a - b`` and ``b - a`` on 13 bits. Within ``a <= b < 1.5 a`` the
  exponents of a and b differ by at most one, so the alignment is a one-bit
  mux,
* one more pass of the rule's shift compare, ``d' v'`` at exponent
  ``ed + ev + 30`` against the product at twice a's exponent.

This takes about seven cycles (cut, product, region, product, two compare
stages, result) inside the scorer's spare cycles. We priced pieces with
``flow/synth.tcl``, each taking its operands from the scorer's registers.

.. list-table::
   :header-rows: 1

   * - Noise test piece
     - Cells
     - Flops among them
   * - own 13x13 multiplier and shift compare
     - 2,926
     - 206
   * - multiplier and compare shared
     - 1,240
     - 132
   * - cut lane, multiplier and compare shared
     - 861
     - 84
   * - the same, region decided by three compare passes
     - 892
     - 85

With the input muxes of the shared units, about 100 cells more, the noise
test comes to about 950 cells, 1.2% of the partition's 76,718. That is above
the few hundred cells aimed at. The 84 flops hold the trace, b, p, q, two
exponents and the state, and we did not break the logic down further. Deciding
the region on the shared compare saved nothing, because its operand muxes
cost what the two small compares did. A Python copy
of the piece's arithmetic on normalized mantissas agreed with the model's
``rank_tests`` on 200,000 random sets of cut values, including zero u' and
zero trace. The 861-cell piece itself, simulated in Verilator with
``ifc_proj_shift_compare`` and a plain multiplier and cut lane around it,
agreed with ``rank_tests`` on 20,000 such sets. The pieces were not timed.

Cases
-----

No case changed its expected words against a8bcf8c, because no PRG of those
cases passes the ratio test and fails the noise test. With the model of this
merge, ``python3 model/make_cases.py`` writes every file of
``tests/cases/`` byte for byte as committed, ``tiny_layers`` included. The
new case ``near_noise`` puts interferers at ``yshift`` 12 to 15 with namp 16.
There the noise test overrules the ratio test in 15 of its 32 PRGs, and each
compare of the noise test decides at least once. The testbench runs it at the
end of the modulations test.

Noise test in the RTL
---------------------

The scorer now runs the noise test, bit-exact with ``rank_tests``. The MAC
sums the four diagonal fields of R into the 25-bit trace when a PRG starts,
because the next PRG's R may replace the word once the T jobs are done. The
scorer cuts the trace on the pair cut lane in SETUP, where the lane is idle,
and keeps t' as a 12-bit mantissa and a 5-bit exponent. Everything else runs
in the RULE phase on the pair column, the cut lane, and the rule's adder and
shifted compare, so the phase grows from 15 to 21 steps. A PRG now takes 69
of its 96 cycles from start to done, where it took 63.

.. list-table::
   :header-rows: 1

   * - Step
     - Pair column
     - Cut lane
     - Noise test and rule
   * - 0
     - d of the best P group
     -
     - the G group takes (t', v')
   * - 1
     - t' v'
     -
     -
   * - 2
     -
     - d in
     - ``e_t + e_v - e_u - 4``, the exponent of b less that of a without
       the product's top bit
   * - 3
     -
     -
     - b from t' v', aligned to the exponent of a
   * - 4
     -
     - d' out
     - ``q = b - a'``, with a' the mantissa of u'
   * - 5
     - d' v'
     - q in
     - region of b
   * - 6
     - u'^2
     -
     -
   * - 7
     -
     - q_n out
     - the G group takes (q_n, a' - q)
   * - 8 to 12
     -
     -
     - threshold times u'^2, as before
   * - 11
     - (a' - q) q_n
     -
     -
   * - 13
     -
     -
     - the rule's compare, and the noise product enters the adder
   * - 14 to 18
     -
     -
     - the noise product doubled five times
   * - 19
     -
     -
     - the noise compare, and rank 2 needs both
   * - 20
     -
     -
     - winner

Only ``a <= b < 1.5 a`` needs a product. Below a the pair holds more than
the trace and the test passes, from 1.5 a on the first compare fails, a zero
u' fails and a zero trace passes. These outcomes are set in step 5 from the
exponent gap of b and a and the sign of q. Inside the region, b lies at most
one exponent above a, so b shifted by that one bit and a' give q exactly,
``3a > 2b`` reads ``2q < a'``, ``2a - b = a' - q`` and ``b - a = q``. q has
at most 11 bits, and the cut lane normalizes it without loss to q_n at
exponent e_q. The product ``(a' - q) q_n`` then lies in [2^21, 2^24), and
doubled five times it falls in the window of the rule's y (bits 26 to 28).
The rule's shifted compare and its limits of 7 and 2 on the gap therefore
serve unchanged, with the gap ``e_x - 2 e_a - e_q + 5``. The same compare
with the same x = d' v' runs twice, in steps 13 and 19.

The first version took b, q and the regions all in step 4, two adders in a
row behind the product's select, and its region flag read -189.7 ps in the
unplaced timing below. Taking b in step 3, q in step 4 and the regions in
step 5, one adder a step, cost 18 flops and 10 cells.

Cells, sign-off's count without buffers and ties, with ``flow/synth.tcl``
for the scorer alone and ``make synth-carrier`` for the partition. The
synthesis is the same in every folder, and the first row was synthesized
again from the RTL of d73a174 and gave its recorded count.

.. list-table::
   :header-rows: 1

   * - RTL
     - Scorer alone
     - Partition
     - Partition flops
   * - ratio test only (d73a174)
     - 18,924
     - 76,975
     - 13,503
   * - noise test, regions in step 4
     -
     - 77,786
     - 13,573
   * - noise test, regions in step 5
     - 19,708
     - 77,796
     - 13,591

The noise test costs 821 cells of the partition against the 950 that the
pieces were priced at. Its 88 flops hold the trace (25, in the MAC), t'
(17), b, q and the region (40), and six more rule steps. Sign-off's
size check on the last netlist::

   PASS  size         2 of 2 items passed, 18 s
   figures: synth_cells=83536
   cells: 77796 cells (at most 78000), buffers and ties aside; 52000 planned

That leaves 204 cells under the ceiling, which a guard for row V2 or more
precision for row V3 would not fit into without savings elsewhere.

Timing was checked on the synthesized partition only, with OpenSTA at SS,
LVT, ideal clocks and no wires, before any repair, with
``sdc/ifc_carrier.sdc`` in ``func``:

.. list-table::
   :header-rows: 1

   * - Netlist
     - WNS (ps)
     - Worst noise-test endpoint (ps)
     - Scorer endpoints failing
   * - ratio test only (d73a174)
     - -250.6, pair column ``column_sum[55]``
     -
     - 19
   * - noise test, regions in step 4
     - -210.5, MAC column
     - -189.7, ``noise_decided``
     - 39
   * - noise test, regions in step 5
     - -215.7, pair column ``column_sum[55]``
     - +146.3, ``rule_scaled[25]``
     - 18

Of the 18, 17 are in the pair column, as before, and one is the compare's
``use_sign``, at -23.3 ps where it read +16.7 ps. The cut lane's mantissa now
also feeds t', the G group and the zero flag of q, and that load lies on
the compare's path.

The bench passes at both levels on this RTL (sign-off's bench check at the
partition, 15 of 15 items, and at the top, 16 of 16), with
``bench_prg_cycles=96``. On the RTL of d73a174 the modulations run fails in
``near_noise`` on exactly its 15 overruled PRGs::

   ERROR cycle 63220: lookup carrier 1 PRG 0 returned 233cea2b8, expected 30dd098b3
   BENCH FAIL

A projection-level testbench in the build folder (not kept in the
repository) ran 8,000 PRGs of the stimulus generator through
``ifc_projection`` against ``project``, at ``yshift`` 9 to 22, namp 0 to 32
and thresholds 0, 1, 3, 8, 12 and 31. The noise test overruled the ratio test
in 2,257 of them, and 237 had a zero trace. Every winner matched, while the
RTL of d73a174 missed exactly the 2,257. The region logic and the compare
were first checked in Python against ``rank_tests`` on 451,275 sets of cut
values, 105,283 of them through the shifted compare, without a mismatch.

Sign-off's coverage check at the partition passes on the new RTL, with
99.8% of lines (2,126 of 2,131) and 99.6% of branches (796 of 799).
Sign-off's mutant check passes at the top with 29 of 30 and 16 of 20, and
the survivors are those of d73a174 (28, and 90, 92, 99 and 103 in control).
At the partition, whose draw had not been taken since the scorer was
rewritten, it fails::

   FAIL  mutants      1 of 2 items passed, 899 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent)

The RTL of d73a174 gives the same figures and the same survivors there, so
the noise test changed neither. Two of the partition's mutants lie in the
new logic, the cut lane's side feed and the MAC's trace load, and both are
caught. Survivor 4 inverts a generate bit in the rule's adder, as mutant 18
of the old draw did, and now reaches the noise product, which it can move
by 8. No case has a tie close enough for that to change a winner.

Sign-off's gatesim check passes on the synthesized partition, 24 of 24
items in 415 s, from three random starts and all ones. No layout exists, so
the synthesized netlist, linked into a database in the build folder, stood
in for the final one as well.

Left open
---------

The noise test's branch for u' = 0 is never taken in the bench, since no
case has a best pair with u' = 0. The projection-level testbench took it in
4 of its PRGs. Equivalence was not run, and no layout of the new RTL exists,
so gate-level simulation has not seen a final netlist. The partition's
mutant draw misses its target, as it did before the noise test. Timing is
known only from the unplaced, unrepaired netlist above. The formal
environment of the score unit takes the trace as a free input, and the
mutant proofs' line numbers follow the new RTL. Only the control of mutant
18 was run again, and it still ends with a trace in frame 1. The test was
studied on the generator's uncorrelated channels only, at ``hshift`` 1 and
with no channel estimation error. Rounding of T' still limits both tests
below about 60 LSB rms per residual component with little noise. Guards for
rank-1 channels (row V2) and more precision on the pair path, which
correlated channels need (row V3), are not worked out.

Guards for rank-1 channels
--------------------------

On a channel of rank 1, ``H = h a^T``, every beam sees the antenna response h
and no pair has a G2 of full rank (review row V2). The generator now draws
such channels for a carrier with ``channel`` 1, as one line-of-sight path
with the port phases of a random beam, so that 11 of the 32 beams are
orthogonal to it. On main's rule the null beams won rank 1, with g clamped to
1 and n holding only the rounding of T', and pairs of singular G2 won rank 2
on u and v that were rounding alone. Either way the direction missed the
interferer.

We first tried the review's proposal in the model, beams below 2^-8 of the
largest gain and pairs whose ``det(G2)`` is below 2^-12 of ``g1 g2``, as bit
lengths so that the scorer needs no new product. The largest gain is known
only after the last pair, so the beams are held against ``tr(G)``, which is
their mean and is formed in the scorer's TRACE state anyway. Two faults
remained. A pair whose layers were both weak beams had a small, unshifted G
group, whose v passed against its own ``g1 g2``. And the 12-bit cuts leave v
an error of about 2^-10 of ``g1 g2``, which passes a limit of 2^-12. Lost
directions with rank-1 channels at namp 2 and yshift 9, QPSK:

.. list-table::
   :header-rows: 1

   * - Pair guard
     - Rank 1 sent
     - Rank 2 sent
   * - ``L(v) <= L(g1) + L(g2) - 12``
     - 32 of 142
     - 45 of 190
   * - ``L(v) <= L(g1) + L(g2) - k``, k from 6 to 10
     - 23
     - 32
   * - ``L(v) <= L(g1) + L(g2) - 12``, or a layer left out
     - 22
     - 32
   * - ``L(v) <= L(g1) + L(g2) - 10``, or a layer left out
     - 1
     - 0
   * - ``L(v) <= L(g1) + L(g2) - 8``, or a layer left out
     - 0
     - 0

The specification now takes the last row. A beam is left out when
``L(g) <= L(tr G) - 8`` and scores n = 0, and a pair when a layer is left out
or ``L(v) <= L(g1) + L(g2) - 8`` and scores u' = 0. A left-out hypothesis
still takes part in its maximum, so ties keep the lowest index, and a best
pair with u' = 0 fails the noise test.

``python3 model/test_model.py --rank1-channels``, 200 PRGs per row on rank-1
channels with random modulation. PRGs whose sent beams are orthogonal to the
channel never reach the antennas and are not counted. A direction is lost
when it holds less than half the received interference. Each cell gives
main's model (816b3c2) and this one.

.. list-table::
   :header-rows: 1

   * - namp
     - yshift
     - INR (dB)
     - Rank sent
     - Reached
     - Read as rank 2
     - Direction lost
   * - 2
     - 9
     - 47
     - 1
     - 132
     - 31 / 0
     - 119 / 0
   * - 2
     - 9
     - 49
     - 2
     - 191
     - 43 / 0
     - 172 / 0
   * - 2
     - 10
     - 42
     - 1
     - 130
     - 17 / 0
     - 116 / 0
   * - 2
     - 10
     - 42
     - 2
     - 184
     - 30 / 0
     - 160 / 0
   * - 16
     - 9
     - 31
     - 1
     - 132
     - 31 / 0
     - 119 / 0
   * - 16
     - 9
     - 32
     - 2
     - 191
     - 45 / 0
     - 171 / 0
   * - 16
     - 11
     - 19
     - 1
     - 131
     - 13 / 0
     - 123 / 0
   * - 16
     - 11
     - 20
     - 2
     - 181
     - 24 / 0
     - 161 / 0

Most PRGs of main's rule were lost at rank 1, on a null beam. On a rank-1
channel a rank-2 interferer reaches the antennas as one stream, so rank 1 is
the right answer for both. The review's own draw, 43 of 78 PRGs at 40 dB, is
not in the repository, so its figure was not reproduced as such.

On the generator's random channels the guards left out no beam and no pair in
2,000 PRGs, and ``--confusion`` at ``yshift`` 9 to 14 prints the same table,
row for row, with either model. No earlier case changed a word. The new case
``rank1_channel`` (8 PRGs on each carrier, rank 1 and 2 at namp 2, rank 1 at
yshift 11 and namp 16, random at namp 8) differs from main's model in 30 of
its 32 words, and its slot follows ``near_noise`` in the modulations run.

The scorer takes ``L(tr G)`` in TRACE from the trace it already forms. Where
the two layers of a pair are compared, each layer's cut gain exponent is held
against that limit, and a left-out layer counts as a zero n in the layer
compare and leaves it with n = 0. The group stage adds the two mantissa shifts
of the G group, which are 12 less the mantissas' lengths, and they travel with
the pair beside its P group. As u leaves the pair cut, v is in the cut's first
stage with its bit length, so u' is zeroed there when ``L(v)`` plus both
shifts is 16 or less. No step is added, so a PRG still takes 69 of its 96
cycles, as a scorer-level simulation in the build folder counted on main's RTL
and on this one.

.. list-table::
   :header-rows: 1

   * - RTL
     - Partition cells
     - Partition flops
   * - noise test (816b3c2)
     - 77,796
     - 13,591
   * - guards (5b89093)
     - 77,896
     - 13,617

Sign-off's size check on the new netlist::

   PASS  size         2 of 2 items passed, 21 s
   figures: synth_cells=83583 logic_cells=77896 registers=13617
   cells: 77896 cells (at most 78000), buffers and ties aside; 52000 planned

The guards cost 100 cells and 26 flops, which leaves 104 cells under the
ceiling. Sign-off's bench check passes 15 of 15 items at the partition and
16 of 16 at the top with ``bench_prg_cycles=96``, the runs adding up to 31.0
and 30.5 s at a load average of about 18 (29.7 and 27.3 s before
``guard_edges`` below was added). With main's scorer and the new cases, the
partition's modulations run fails in ``rank1_channel`` with 30 errors, one
for each changed word::

   ERROR cycle 74178: lookup carrier 1 PRG 0 returned 3025e0734, expected 300e79ab4

``rank1_channel`` leaves beams and pairs out far from the limits, so it would
not see a limit off by one bit. We drew small rank-1 and random channels
(``hshift`` 2 to 10, ``yshift`` 0 to 9, namp 0 to 8) whose gains and pair
determinants often sit at the limits, and ran 1,920 PRGs of them through the
partition's bench binary with its modulations run (``+case`` and ``+case2``
on cases written to the build folder). The model left out 10,258 beams and,
with both layers kept, 7,252 pairs, and 2,823 beams and 904 pairs had a bit
length at the limit or one above it. Every word matched, and main's scorer
failed each of the six runs. From one such draw the case ``guard_edges`` (8
PRGs a carrier) now follows ``rank1_channel`` in the modulations run. Moving
either limit by one bit either way changes 2 to 4 of its words, which a
self-test holds, and main's model differs from it in 17 words.

Timing was checked on the synthesized partition only, as before (OpenSTA at
SS, ideal clocks, no wires, before any repair, ``sdc/ifc_carrier.sdc`` in
``func``), on netlists of main's RTL and of this one made by the same flow:

.. list-table::
   :header-rows: 1

   * - Netlist
     - WNS (ps)
     - Worst guard endpoint (ps)
     - Scorer endpoints failing
   * - noise test (816b3c2)
     - -215.7, pair column ``column_sum[55]`` from ``column_b``
     -
     - 18
   * - guards (5b89093)
     - -255.4, pair column ``column_sum[55]`` from ``column_u``
     - +262.0, ``layer_use_sign``
     - 19

The 17 pair column endpoints fail in both, now from ``column_u``, the
operand select, where they started at ``column_b``. ``use_sign`` of the
compare reads -25.4 ps where it read -23.2 ps, and ``force_better`` at
-1.7 ps is the new one. The layer winner's registers, where n is now masked,
keep +79 ps, where they had +182 ps. We tried
taking the pair's span with ``column_v`` instead of ``column_u``, to keep
``column_u``'s load as it was, and the netlist came out with the same count
and the same WNS to 0.01 ps, so the simpler form stayed. Whether the flow's
repair closes the pair column as it did before is unchecked until the
partition is placed.


Precision on correlated channels
--------------------------------

Review row V3 found the pair choice failing on correlated channels. Its script
is not in the repository, so we drew our own channels near its description,
with a script on copies of the model in the build folder (not kept). H is
``Rrx^1/2 W Rtx^1/2`` with W complex Gaussian, Rtx 0.3 between the two ports
of each polarization and 0 across, and Rrx 0.9 between every two antennas
(draw U) or 0.9 to the power of their distance (draw E). H is scaled to 591
rms per component, as ``hshift`` 1 gives, and rounded, and QPSK interferers
are sent at namp 16 and ``yshift`` 9, about 29 dB. Each draw has 200 PRGs a
rank with random indices. Main's model and this one give the same figures,
so the guards do not touch these channels.

.. list-table::
   :header-rows: 1

   * - Model
     - U, true pair of 200
     - U, rank 1 read as 2
     - E, true pair of 200
     - E, rank 1 read as 2
   * - this model
     - 153
     - 13
     - 174
     - 11
   * - T' rounded to nearest
     - 153
     - 7
     - 175
     - 8
   * - odd rotations by 46341/2^16
     - 152
     - 15
     - 176
     - 6
   * - both
     - 153
     - 7
     - 177
     - 4
   * - T without the shift of 15
     - 154
     - 9
     - 175
     - 9
   * - pair mantissas of 13 bits
     - 176
     - 10
     - 192
     - 3
   * - pair mantissas of 14 bits
     - 186
     - 8
     - 195
     - 3
   * - pair mantissas of 16 bits
     - 196
     - 10
     - 198
     - 3
   * - floating-point ``tr(G2^-1 P2)`` on R and H
     - 200
     -
     - 200
     -

The wider mantissas apply to the shared cut of both groups and to the cuts of
u and v, with the pair guard moved by two bits per bit. The two cheap changes
hardly move the pair choice. The limit is the 12-bit pair path, where a
near-singular G2 leaves v and u as small differences of cut products.

On the standard study, ``--confusion`` at ``yshift`` 9 to 14 (rank 1 read as
2, rank 2 read as 1 and wrong pair, in percent, and 0 everywhere at
``yshift`` 9):

.. list-table::
   :header-rows: 1

   * - namp
     - yshift
     - This model
     - T' rounded to nearest
     - Odd rotations by 46341/2^16
   * - 2
     - 12
     - 9.6 / 0.2 / 0.5
     - 3.0 / 0 / 0
     - 9.6 / 0.2 / 0.5
   * - 2
     - 13
     - 34.4 / 0.8 / 1.6
     - 19.8 / 0.6 / 0.4
     - 34.4 / 0.8 / 1.6
   * - 2
     - 14
     - 58.0 / 3.6 / 15.2
     - 44.4 / 1.9 / 5.4
     - 58.1 / 3.6 / 15.1
   * - 16
     - 11
     - 2.0 / 0 / 0
     - 0.4 / 0 / 0
     - 1.9 / 0 / 0
   * - 16
     - 12
     - 3.5 / 0.2 / 0
     - 0 / 0 / 0
     - 3.6 / 0.2 / 0
   * - 16
     - 13
     - 5.4 / 4.1 / 2.1
     - 0.9 / 3.4 / 0.6
     - 5.4 / 4.1 / 2.1
   * - 16
     - 14
     - 6.0 / 35.2 / 16.9
     - 1.8 / 42.0 / 9.0
     - 6.0 / 35.2 / 16.6

Rounding T' to nearest is the preset of 2^14 in the T accumulators that the
noise test's section describes, which should cost only a few cells, but it
was not synthesized. It takes most of the rounding limit of the rank tests
away on uncorrelated channels and gives up rank 2 in 42% of PRGs at about
2 dB where it was 35%, and it changes the expected words of every case. It
does nothing for row V3, so it is not part of this change. The rotation
constant changes nothing and would widen the eight rotated terms of the MAC.
Wider pair mantissas are what V3 needs. At the prices of the pieces above, a
13x13 column costs 241 cells more than a 12x12 one, and the pair column's two
halves, the layer column and the compare's two columns all take these
mantissas, so we estimate over 1,200 cells a bit with the registers and cut
lanes, against the 104 left. This was not synthesized. Row V3 stays open,
and the study's limit stays at uncorrelated channels.


Not run
~~~~~~~

Gate-level simulation, equivalence, coverage and the mutant draw were not run
on the guards' RTL, and no layout of it exists. The score unit's formal
harness and the proof of mutant 18 were not run again, although mutant 18's
edit now names its new line. The guards were studied on line-of-sight
channels of rank 1 and the correlated draws above, all without channel
estimation error. Neither of the review's own draws for V2 and V3 was
reproduced, and the guards have not been reviewed by anyone outside this
change.
