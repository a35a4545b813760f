fortepiano-ifc specification
============================

fortepiano-ifc classifies the interferer that is left in the residual of four
LTE/NR component carriers after the demodulator has cancelled the serving
signal. For every precoding group (PRG) of two resource blocks it estimates the
spatial covariance of the residual, finds the interferer's most likely Type I
precoder from its channel estimate, measures the second and fourth moments of
the residual along the interferer's first layer, and classifies the modulation
from the normalized fourth moment. The ML detector reads one 34-bit result per
PRG through the lookup port.

The block is built in ASAP7 and closes at 941 ps (1.0625 GHz) at SS, 0.63 V,
100 C with OCV, and holds at FF. It is hierarchical. The top level,
``fortepiano_ifc``, holds four copies of the hardened partition ``ifc_carrier``
(``u_carrier0`` to ``u_carrier3``), one per carrier, and the shared logic: the
classifier, eight result banks, the lookup port, the AXI4-Lite register file and
the clock and reset control.

Ports, registers and the outcome of colliding requests are given in
:doc:`interface`. The arithmetic below is bit-exact, and the reference model
(``model/ifc_model.py``) implements it line by line.

Slot schedule
-------------

A slot has 14 symbols. Each symbol's residual arrives on the carrier's
residual stream as one burst of vectors, and TUSER carries the symbol number on
every beat. A burst holds ``prg_count`` PRGs of 24 vectors each, except that
the last PRG has 12 vectors when ``half_last`` is set. A 100 MHz carrier at
30 kHz has 273 resource blocks, so it runs with ``prg_count`` 137 and
``half_last`` set, which gives 3,276 vectors a symbol. The source offers at
most one vector every four cycles, so a full PRG takes 96 cycles and a burst of
137 PRGs takes at least 13,104 cycles. Bursts may follow each other back to
back. A source that TREADY has held off may then offer its waiting vectors
back to back, and the carrier takes them without loss.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Symbols
     - Work in the partition
   * - 0 to 3
     - Ingest forms the Hermitian outer product of each vector and adds it
       into the PRG's covariance word in the covariance bank. Symbol 0 writes
       the word, symbols 1 to 3 read, add and write it back.
   * - 3
     - The channel stream delivers the interferer's 4x4 channel estimate H of
       each PRG in four beats. Once a PRG's covariance is final and its H is
       in, the projection array forms the port-space covariance and the
       channel Gram matrix, scores 48 precoder hypotheses, forms the winner's
       direction and writes the PRG's moment word.
   * - 4 to 13
     - The moment unit projects each residual vector onto the PRG's direction
       and accumulates the second and fourth moments into the moment word.
       Bank 2 stays disabled.
   * - 13
     - After each PRG's last vector the moment unit sends the final moments to
       the top, where the shared classifier writes the PRG's result word.

The moment unit starts PRG p of symbol 4 only after the projection has written
PRG p's moment word, which it does 233 cycles after the later of PRG p's final
covariance and its H. Until then the residual stream backs up into the ingest
buffer and TREADY falls. At small ``prg_count`` or with a late channel burst,
symbol 4 therefore stalls at its start. The workload at 137 PRGs never stalls.

The configuration (``prg_count``, ``half_last``, the thresholds) is latched for
each slot as it stands when the pins take the first beat of the slot's symbol
0, and should be changed between slots. The interface gives how early a write
must be taken to count.

Burst checks and discard
------------------------

The partition checks every beat against the latched configuration. Any of the
following makes the slot bad:

* a residual beat whose TUSER is not the expected symbol (the first burst of a
  slot must be symbol 0, and each later burst the next symbol),
* a residual TLAST on any beat but the last of the burst, or a missing TLAST on
  the last one,
* a channel TLAST on any beat but beat ``4 * prg_count - 1`` of the channel
  burst, or a missing TLAST on that beat.

A bad slot raises the carrier's sticky error bit in ``ERROR`` and is
discarded. No further result of it reaches the classifier, so its result bank
never flips, and nothing of it reaches a later slot. A beat is checked when it
leaves the carrier's ingest buffer, and the bit shows in ``ERROR`` 4 cycles
after the pins took the beat when the buffer is empty. Behind a backlog it
shows later. The buffer's eight beats leave at one every four cycles in
symbols 4 to 13, and behind a symbol-4 wait the bit shows only after the wait
ends.

Residual beats of a bad slot are accepted and dropped up to and including the
next residual TLAST. A bad beat that carries TLAST ends the drop itself. After
that, the next burst that starts with symbol 0 starts a new slot, and a burst
with another symbol is dropped the same way without raising the error bit
again. After a completed slot or a reset, a burst that does not start with
symbol 0 is a bad slot.

Each slot has one channel window, which holds the slot's channel burst. It
opens at the first beat of the slot's symbol 3 residual burst and closes at
the channel TLAST. Outside it the channel TREADY is low, so a burst offered
early, after the pins took its slot's first residual beat, waits. In a slot
that runs, the window keeps the channel beats up to the channel TLAST,
whatever the residual stream brings, so a late burst is always taken by its
own slot. If the slot is found bad while its window is open, by a residual
beat with any TUSER (0 included) or by the channel TLAST check, the window
drops the rest of the burst up to the channel TLAST. In a slot that is
dropped, the window opens at the first beat of its symbol 3 residual burst
all the same (a burst that starts with TUSER 3, or the slot's symbol 3
position if that beat is the bad one), and the channel beats are accepted and
dropped up to the channel TLAST. Dropped channel beats never raise the error
bit. A window whose TLAST has been accepted stays closed for the rest of the
slot.

For the channel, a slot starts at the edge where the pins take the first beat
of a burst that starts with symbol 0, good or bad, unless the slot before
still owes its channel burst. A slot owes it from the edge where the pins
take the first beat of its first burst with TUSER 3 until its channel TLAST
is taken or its beat ``4 * prg_count - 1`` arrives, and a beat with TUSER 0
in that span is a bad beat of the slot. A change of TUSER without a TLAST
also counts as the start of a burst here. A slot start ends a drop. Channel
beats taken up to that edge belong to the slot before, and from that edge the
channel TREADY is low until the new slot's window opens, so a drop whose
TLAST never comes ends there. After a reset of the carrier (``rst_n``, or its
enable cleared and set again) the channel beats belong to the interrupted
slot, so they are accepted and dropped up to the channel TLAST or the next
slot start. A bad slot therefore never eats the next slot's channel burst,
and the next slot never takes the bad slot's.

A source that finds a slot bad may go on sending it, residual and channel,
and the carrier drops both, as long as the channel burst ends before the next
slot's first residual beat is offered. It may also stop and start the next
slot with symbol 0. If the pins have taken the first beat of the bad slot's
symbol 3 residual burst, it first sends that slot's whole channel burst, and
otherwise none.

A carrier whose channel burst never comes waits in symbol 4 until it comes or
the carrier is reset.

Arithmetic
----------

All numbers are two's complement integers. ``>>>`` is an arithmetic shift
right, which rounds towards minus infinity, and ``>>`` a logical one.
``floor(a / b)`` is the exact integer quotient rounded down.

Vectors
~~~~~~~

Residual vectors and channel beats are packed alike. Antenna a (0 to 3) has I
in bits ``24a+11`` to ``24a`` and Q in bits ``24a+23`` to ``24a+12``, each 12
bits signed. Channel beat b (0 to 3) of a PRG is column b of H, so
``H[a][b]`` is the channel from interferer port b to receive antenna a.

Covariance
~~~~~~~~~~

For a vector y the outer product has 16 real terms, numbered k = 0 to 15:

.. list-table::
   :header-rows: 1

   * - k
     - Term
   * - 0 to 3
     - ``I_a*I_a + Q_a*Q_a`` for a = k
   * - 4 + 2j
     - ``I_a*I_b + Q_a*Q_b`` (real part of ``y_a * conj(y_b)``)
   * - 5 + 2j
     - ``Q_a*I_b - I_a*Q_b`` (imaginary part)

The pair index j runs over (a, b) = (0,1), (0,2), (0,3), (1,2), (1,3), (2,3).
Each term fits 25 bits signed. Over the vectors of one PRG in one symbol the
terms are summed exactly (S_k, at most 24 terms, 30 bits). The PRG's
covariance word holds 16 fields of 24 bits, field k in bits ``24k+23`` to
``24k`` of the 384-bit word {bank 2, bank 1, bank 0}:

* after symbol 0, ``C_k = S_k >>> 7``,
* after symbols 1 to 3, ``C_k = C_k + (S_k >>> 7)``.

The bound is 96 terms of at most 2^23 shifted by 7, which is 6,291,456, so a
field never overflows.

R below is the Hermitian matrix of the fields: ``R[a][a] = C_a``,
``R[a][b] = C_{4+2j} + i*C_{5+2j}`` for a < b, and ``R[b][a]`` its conjugate.

Projection
~~~~~~~~~~

From R and H the projection forms three matrices:

* ``T = R * H``, all 16 entries, each a sum of four complex products of a
  24-bit and a 12-bit value (39 bits). It is scaled to
  ``T' = T >>> 15`` per real component, which keeps it within 24 bits.
* ``P = H^H * T'``, the port-space covariance, upper triangle with diagonal
  (10 entries), ``P[b][c] = sum_a conj(H[a][b]) * T'[a][c]``.
* ``G = H^H * H``, the channel Gram matrix, upper triangle with diagonal,
  ``G[b][c] = sum_a conj(H[a][b]) * H[a][c]``.

These are 64 + 40 + 40 = 144 complex multiply-accumulates. P and G are kept at
full width (P 40 bits and G 27 bits per real component, both exact).

Codebook
~~~~~~~~

Let ``u = exp(i*pi/4)``. Every hypothesis is built from vectors whose four
entries are powers of u, so a vector is given by four phase codes
``k_0..k_3`` in 0 to 7, entry b being ``u^(k_b)``. The ports are ordered as two
polarizations of two ports each, and the beams are the oversampled DFT vectors
``v_m = [1, u^m]`` with m = 0 to 7.

.. list-table::
   :header-rows: 1

   * - Hypothesis
     - Index
     - Layer vectors (phase codes, mod 8)
   * - rank 1, m = 0..7, n = 0..3
     - ``4m + n``
     - ``w = [0, m, 2n, 2n + m]``
   * - rank 2, m = 0..7, n = 0..1
     - ``32 + 2m + n``
     - ``w1 = [0, m, 2n, 2n + m]``, ``w2 = [0, m + 4, 2n + 4, 2n + m]``

The second layer of a rank-2 hypothesis uses the orthogonal beam ``v_{m+4}``,
so the 16 rank-2 hypotheses span 16 different two-dimensional subspaces. With
the same beam on both layers, the two co-phasings would span the same subspace
and second-order statistics could not tell them apart.

Rotation
~~~~~~~~

``rot(z, k)`` multiplies z = x + iy by ``u^k``. Even codes are exact: k = 0
gives (x, y), 2 gives (-y, x), 4 gives (-x, -y) and 6 gives (y, -x). Odd codes
scale by 181/256 in place of 1/sqrt(2), each component rounded down:

.. list-table::
   :header-rows: 1

   * - k
     - real part
     - imaginary part
   * - 1
     - ``floor((x - y) * 181 / 256)``
     - ``floor((x + y) * 181 / 256)``
   * - 3
     - ``floor((-x - y) * 181 / 256)``
     - ``floor((x - y) * 181 / 256)``
   * - 5
     - ``floor((y - x) * 181 / 256)``
     - ``floor((-x - y) * 181 / 256)``
   * - 7
     - ``floor((x + y) * 181 / 256)``
     - ``floor((y - x) * 181 / 256)``

Scores
~~~~~~

For a Hermitian A (P or G, upper triangle) and a vector w with codes k, the
quadratic form is

``q(A, w) = sum_b A[b][b] + 2 * sum_{b<c} Re(rot(A[b][c], k_c - k_b))``

with the code difference taken mod 8. Since every entry of w has unit modulus,
this is ``w^H A w`` up to the rounding of odd rotations. The diagonal of P
keeps a small imaginary part from the rounding of T', and only its real part
is used, here and in the cross form below.

A rank-1 hypothesis has captured interference ``n = q(P, w)`` and channel
gain ``g = q(G, w)``. Rounding can make n slightly negative, so n is clamped
to at least 0 and g to at least 1. Each is then cut to a 12-bit mantissa: with
L the bit length of the value, ``e = max(0, L - 12)`` and ``f = value >> e``,
and the value used is ``f * 2^e``. The score is ``n / g``, the interference
power per unit channel gain along the beam. For a rank-1 interferer on w0 the
score of w is ``s * |w^H G w0|^2 / (w^H G w) + N0``, which by Cauchy-Schwarz
peaks at w0 however unequal the beam gains are. Scores are compared exactly
by cross-multiplication of the cut values, and the best rank-1 hypothesis is
the one with the highest score, the lowest index winning a tie.

Rank-2 pairs
~~~~~~~~~~~~

A pair W = [w1 w2] is scored by the interference power in its own antenna
subspace, span(H w1, H w2). With ``P2 = W^H P W`` and ``G2 = W^H G W``, both
2x2 and Hermitian, that power is ``tr(G2^-1 P2)`` in the units of P, the sum
of the generalized eigenvalues l1 and l2 of (P2, G2). Their product is
``det(P2) / det(G2)``. For a rank-2 interferer on W with power s per layer,
``G2^-1 P2 = s * G2 + N0 * I``, so l1 and l2 are s times the two eigenvalues
of G2 plus N0 (the layer gains only when G2 is diagonal). For a rank-1 interferer whose beam is one layer of the pair, the
smaller eigenvalue is N0 alone. Every rank-1 beam is a layer of exactly one
pair. Summing n and g over both layers, as a rank-1 score would, favours pairs
that see the interferer's strongest beam twice and misses the true pair in
about one rank-2 PRG in six.

The off-diagonal entry of P2 or G2 is the cross form ``c(A) = w1^H A w2``.
The second layer is the first with ports 1 and 2 negated, so with
``t_bc = rot(A[b][c], k_c - k_b)`` on the first layer's codes (the same terms
as in q):

``Re c = A[0][0] - A[1][1] - A[2][2] + A[3][3] + 2 * Re(t_03) - 2 * Re(t_12)``

``Im c = 2 * (Im(t_13) + Im(t_23) - Im(t_01) - Im(t_02))``

Since ``Im(rot(z, k)) = Re(rot(z, k - 2))`` for every code, the imaginary
parts come from the same four precomputed values of each entry as the real
ones.

For P this gives four values: ``n1 = q(P, w1)`` and ``n2 = q(P, w2)``, each
clamped to at least 0, and ``nr``, ``ni``, the parts of ``c(P)``. For G it
gives ``g1 = q(G, w1)`` and ``g2 = q(G, w2)``, each clamped to at least 1,
and ``gr``, ``gi``. Each group of four is cut with one shift so that their
products add without alignment. With L the largest bit length in the group,
counting a negative v as ``-v - 1``, the shift is ``s = max(0, L - 12)`` and
each value becomes ``v >>> s``. This gives ``sP`` for the P group and ``sG``
for the G group, and mantissas of 12 bits plus a sign. From them:

* ``u = g2 * n1 + g1 * n2 - 2 * (gr * nr + gi * ni)``, which is
  ``tr(adj(G2) P2)``, 28 bits signed,
* ``v = g1 * g2 - gr^2 - gi^2``, which is ``det(G2)``, 26 bits signed,
* ``d = n1 * n2 - nr^2 - ni^2``, which is ``det(P2)``, 26 bits signed.

The pair's score is ``l1 + l2 = u * 2^(sP + sG) / (v * 2^(2 sG))``. u is
clamped to at least 0 and v to at least 1, then ``u * 2^(sP + sG)`` and
``v * 2^(2 sG)`` are cut to 12-bit mantissas exactly as n and g are, and the
best pair is found by the same compare, the lowest index winning a tie.

Guards
~~~~~~

On a channel of rank 1 (``H = h a^T``, as a single line-of-sight path
gives), every rank-1 hypothesis w sees the antenna response h scaled by
``a^T w``, and every pair has ``det(G2) = 0``. A hypothesis with
``a^T w = 0`` then has g of 0 up to the rounding of the odd rotations, while
its n holds the rounding of T', so its score can beat the true one and the
direction comes out as rounding. A pair's u and v are likewise rounding
alone, and a pair that wins rank 2 projects the interferer out of its own
direction. Two guards leave such hypotheses out before the maxima. With
``L(x)`` the bit length of an integer x of at least 0, and ``L(0) = 0``:

* A rank-1 hypothesis is left out when ``L(g) <= L(tr G) - 8``, with g
  clamped to at least 1 as above and
  ``tr G = G[0][0] + G[1][1] + G[2][2] + G[3][3]`` (28 bits, never
  negative). Its n is then taken as 0.
* A pair is left out when either of its layers is a rank-1 hypothesis that
  is left out, when ``L(v) <= L(g1) + L(g2) - 8``, or when

  ``L(v) + 2 * sG <= max(L(tr G) - 10, 3) + L(gmax)``

  Here v is clamped to at least 1 before its cut, g1 and g2 are the
  mantissas of the pair's G group after the shared shift sG, and gmax is the
  larger g of the pair's two layers as rank-1 hypotheses, clamped to at
  least 1, before any shift. Its cut u (u' below) is then taken as 0.

Each layer of a pair is a rank-1 hypothesis. Pair ``32 + 2m + n`` has
hypothesis ``4m + n`` as layer 1 and hypothesis ``4((m + 4) mod 8) + n + 2``
as layer 2, whose codes ``[0, m + 4, 2n + 4, 2n + m + 8]`` equal those of
w2 mod 8. Pair 32, for example, has layers 0 and 18.

A left-out hypothesis still takes part in its maximum with a score of 0, so
ties still go to the lowest index. When every kept rank-1 hypothesis has n
of 0, all rank-1 scores tie and hypothesis 0 wins, even when it is left out.
A best pair with u' of 0 fails the noise test below, which gives rank 1.
Every compare of the guards is on integers and strict, so a length equal to
its limit leaves the hypothesis out. For example, with ``tr G`` of 2,000,000
(21 bits) a hypothesis is kept from g of 8,192 (14 bits) up. A pair whose g1
and g2 mantissas both have 12 bits is kept from v of 65,536 (17 bits) up.
With sG of 9 and a gmax of 21 bits, the limit against ``tr G`` alone would
keep it from v of 16,384 (15 bits), so there the limit against ``g1 g2``
decides. Below a ``tr G`` of 256 no hypothesis is left out by its gain.

The g of the 32 rank-1 hypotheses average to ``tr G``, up to the rounding of
odd rotations, so the largest is always kept, and the limit on g lies
between 2^-8 and 2^-7 of the mean gain. The limit on v against g1 g2 lies
between 2^-8 and 2^-6 of ``g1 g2``, which covers the error of up to about
2^-10 of ``g1 g2`` that the 12-bit mantissas leave in v. The odd rotations
leave more, in the units of G before the shared shift. Their 181/256 moves
each of g1, g2, gr and gi by up to about 2^-12 of ``tr G``, and so v by up to
about ``2^-10 * tr G * (g1 + g2)``. Their floors move each by up to 8, and v
by up to about ``2^5 * gmax``. In those units the last limit asks that
``v * 2^(2 sG)`` is at least between 2^-10 and 2^-8 of ``tr G * gmax``, and
never less than between 2^3 and 2^4 of gmax, which sets the limit below a
``tr G`` of 8,192.

Without the limit against ``tr G``, a channel of rank 1 whose antenna
response a lies between the codebook's beams lets a pair whose weaker layer
has 1% to 4% of ``tr G`` pass on the error of the 181/256 alone. Without the
floor of 3, small channels lose most: the floors of the rotations decide v
there, and a pair left out on the other limits only hands the best place to
another pair whose v is rounding as well. The floor sits at the floors'
usual error rather than their largest, because a floor of 4 also leaves out
most true pairs below a ``tr G`` of about 64. With the floor, a layer whose g
is clamped to 1 always leaves its pair out.

Rank rule
~~~~~~~~~

Rank 2 wins only when the best pair passes two tests. The ratio test asks
that the pair's smaller eigenvalue is not small against the larger one, which
separates the ranks when the interferer is well above the noise. Near the
noise a rank-1 interferer passes it, because its smaller eigenvalue is then
the noise and no longer small. The noise test catches that case by asking
that the smaller eigenvalue is more than twice the noise.

For the ratio test, with ``r = lmin / lmax``,
``4 * l1 * l2 / (l1 + l2)^2 = 4 * r / (1 + r)^2 = 4 * d * v / u^2``, which
grows with r and needs neither a square root nor a division. For the best
pair, d is clamped to at least 0 and ``d * 2^(2 sP)`` is cut to a 12-bit
mantissa d'. With (u', v') the pair's cut score values, the test passes when

``1024 * d' * v' > RANK2_THRESHOLD * u'^2``

The threshold is in units of 1/256 of ``4 * r / (1 + r)^2``. The default
of 8 puts the boundary at r of about 0.008, between the 0.005 that a rank-1
interferer reaches at most on the stimulus generator's random channels and
the 0.012 that a rank-2 one reaches at least.

For the noise test, the trace ``t = C_0 + C_1 + C_2 + C_3`` of the PRG's
covariance word (25 bits, never negative) is the residual's power in all four
antenna dimensions, and ``A = t * 2^-15`` is that power in the units of P.
With ``S = l1 + l2`` held by the pair, ``(A - S) / 2`` is the mean power of
the two dimensions outside it, which is the noise when the interferer lies
inside the pair. The test asks for ``lmin > A - S``, twice that noise. Since
``lmin = (S - sqrt(S^2 - 4 * l1 * l2)) / 2``, this holds exactly when
``3 * S > 2 * A`` and ``(2 * S - A) * (S - A) + l1 * l2 > 0``. In integers,
t is cut to a 12-bit mantissa t' as n is, ``a = u' * 2^15``, and
``t' * v'`` is cut to a 12-bit mantissa b, so that a and b stand for S and A
times ``v' * 2^15``. The test passes when

``3 * a > 2 * b`` and ``2^30 * d' * v' > (2 * a - b) * (b - a)``

Every quantity in these compares is the value ``f * 2^e`` of a cut mantissa
f and its exponent e, never the mantissa alone, and every compare is exact
and strict. When either test fails the best rank-1 hypothesis wins, so
equality in any compare gives rank 1. For example, ``d' = 2808 * 2^32``,
``v' = 2750 * 2^31`` and ``u' = 2912 * 2^35`` fail the ratio test at the
default threshold, although the mantissas alone would pass it. The second
compare of the noise test only matters while ``a <= b < 1.5 * a``. For
``b < a`` its right side is negative, and for ``b >= 1.5 * a`` the first
compare has failed. Within that range the exponents of a and b differ by at
most one, so ``2 * a - b`` and ``b - a`` come out exact in 12 and 11 bits.

Both tests rely on P resolving the eigenvalues. T' drops 15 bits, and its
rounding moves each eigenvalue by about 1e-3 in the units of P. Noise of
9.5 LSB rms per residual component reads 4e-3 there, and 1.4 LSB 1e-4. The
ratio test needs that rounding to be small against the interferer, which
holds above about 60 LSB rms per residual component, and the noise test
needs it to be small against the noise. A rank-1 interferer below 60 LSB rms
with noise at or below the rounding can therefore read as rank 2, in about
10% of PRGs at 32 LSB. With noise of 9.5 LSB rms on the stimulus
generator's channels, a rank-1 interferer reads as rank 2 in at most 6% of
PRGs from 29 dB down to -1 dB interference-to-noise ratio per antenna, and a
rank-2 interferer keeps rank 2 in 96% of PRGs at 8 dB and in 65% at 2 dB.

Direction
~~~~~~~~~

With the winning layer vectors, ``h1[a] = sum_b rot(H[a][b], k1_b)`` and, for
rank 2, ``h2[a] = sum_b rot(H[a][b], k2_b)``, each component 15 bits (a full-scale H gives up to about 9,900). The
unscaled direction is ``h1`` for rank 1 and, for rank 2, layer 1 with layer 2
projected out:

``e = |h2|^2 * h1 - (h2^H h1) * h2``

computed exactly. Without the projection the second layer leaks into z and
moves the fourth moment by a whole class. The direction is scaled to 12 bits:
with L the largest bit length over the eight components, counting a negative
c as ``-c - 1``, the shift is ``s = max(0, L - 11)`` and ``d = e >>> s`` per
component. The moment word also keeps ``|d|^2 = sum_a (dI_a^2 + dQ_a^2)``
exactly (26 bits), so that the reported power does not depend on how d was
scaled.

Moments
~~~~~~~

For each residual vector y in symbols 4 to 13, ``z = d^H y`` exactly:
``zr = sum_a (dI_a*I_a + dQ_a*Q_a)`` and ``zi = sum_a (dI_a*Q_a - dQ_a*I_a)``,
27 bits each, and ``p2 = zr^2 + zi^2`` (52 bits unsigned).

p2 is cut to a 16-bit mantissa: with L its bit length, ``e2 = max(0, L - 16)``
and ``m2 = p2 >> e2``. The fourth power is ``m4 = (m2 * m2) >> 16`` with
``e4 = 2 * e2 + 16``.

Each moment accumulator is a pair (A, E) worth ``A * 2^E``, A being 24 bits
unsigned. A term (m, e) is added as follows:

* if ``E >= e``: ``S = A + (m >> (E - e))`` and E stays,
* otherwise: ``S = (A >> (e - E)) + m`` and E becomes e,
* if ``S >= 2^24``: ``A = S >> 1`` and E grows by 1, else ``A = S``.

M2 is (A2, E2) with E2 in 6 bits, and M4 is (A4, E4) with E4 in 7 bits. Both
start at (0, 0) from the moment word written by the projection, and the terms
are added in arrival order. N is the number of vectors accumulated, 240 for a
full PRG and 120 for a half one.

Classifier
~~~~~~~~~~

The classifier reads a PRG's (A2, E2), (A4, E4), ``|d|^2`` and N.

The normalized fourth moment is ``kappa = N * M4 / M2^2``, which is 1.0 for
QPSK, 1.32 for 16QAM, 1.381 for 64QAM, 1.395 for 256QAM and 2.0 for Gaussian
noise. The classifier forms ``kq = floor(N * A4 * 2^(E4 - 2*E2 + 14) / A2^2)``
exactly, saturated to 65535, a Q2.14 value. With A2 = 0, kq is 0.

The class compares kq with the four thresholds of ``KAPPA_THRESHOLD``
(``t1 <= t2 <= t3 <= t4``, Q2.14):

.. list-table::
   :header-rows: 1

   * - Condition
     - Class code
   * - A2 = 0
     - 0, noise-like
   * - kq < t1
     - 1, QPSK
   * - kq < t2
     - 2, 16QAM
   * - kq < t3
     - 3, 64QAM
   * - kq < t4
     - 4, 256QAM
   * - otherwise
     - 0, noise-like

The reported power is ``p = M2 / (N * |d|^2)``, the interference power per
vector along a unit direction. It is coded as a 16-bit float with a 6-bit
exponent x and a 10-bit fraction f, worth ``(1 + f/1024) * 2^(x - 32)``.
With ``p`` exact, ``x = floor(log2 p) + 32`` and
``f = floor((p / 2^(x-32) - 1) * 1024)``. A power of 0 (A2 = 0 or
``|d|^2 = 0``) codes as 0, a power below 2^-31 codes as x = 1, f = 0, and one
of 2^32 or more as x = 63, f = 1023.

The reported fourth moment is ``k7 = min(kq >> 9, 127)``, a Q2.5 value.

Result word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 33
     - valid (1 for a written PRG of a filled bank)
   * - 32:30
     - class code
   * - 29
     - rank (0 for rank 1, 1 for rank 2)
   * - 28:23
     - hypothesis index
   * - 22:7
     - power {x, f}
   * - 6:0
     - k7

Memories
--------

Each partition has three 256x128 macros (``ifc_sram_256x128`` around
fakeram_256x128), and the top has eight 256x34 banks (``ifc_sram_256x34``
around fakeram7_256x34), 20 in all. Address p holds PRG p, and 137 of 256 words
are used. A macro's chip enable is asserted only on a real read or write.
Neither the macros nor any pointer is cleared at reset. Every word is written
before it is read, and pointers decide what is valid.

In symbols 4 to 13 the moment word of PRG p uses banks 0 and 1:

.. list-table::
   :header-rows: 1

   * - Bank and bits
     - Field
   * - bank 0, 95:0
     - d, packed as a vector
   * - bank 0, 101:96
     - hypothesis index
   * - bank 0, 102
     - rank
   * - bank 0, 127:103
     - zero
   * - bank 1, 23:0
     - A2
   * - bank 1, 29:24
     - E2
   * - bank 1, 53:30
     - A4
   * - bank 1, 60:54
     - E4
   * - bank 1, 86:61
     - ``|d|^2``
   * - bank 1, 127:87
     - zero

Result bank ``2c + s`` holds carrier c's results. Each carrier has a read-side
bit, and the classifier always writes the other bank. Each bank has a filled
flag and the PRG count of the slot that filled it. Writing the word with the
last flag flips the read side, and sets the new read bank's filled flag and
count. The flip comes at most 260 cycles after the pins take the slot's last
residual beat, with all four carriers' results meeting at the classifier. ``rst_n`` and a carrier's disable clear both of its filled flags.
A disable keeps the carrier's read side, and ``rst_n`` clears it. A discarded
slot flips nothing.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 941 ps
     - core clock port
   * - ``axi_clk``
     - 1882 ps
     - port, ``clk`` divided by two outside the block, rising edges aligned

Both clocks are created on their ports and timed together as synchronous
clocks. The register file lives in ``axi_clk``, and every other register in
``clk``. In scan shift both run at 10 ns.

The clock enters the top on the east edge at mid-height, and the carrier gates
sit beside the root, each driving one partition's ``clk`` pin in the middle
of its east edge. The top's registers are built to the partition's register
mean, which the partition's view writer measures from its ``clk`` pin on the
routed partition, added to the arrival at that pin, so that a partition's
registers and the top's see one insertion delay. Port registers
at both levels sit within 30 ps of their level's mean clock arrival, behind
at most one gate, because port budgets are counted from that mean.

Clock gating
------------

Every carrier's ``clk`` passes a carrier gate beside the root in
``ifc_clock_ctrl``. Inside a partition, unit gates (ingest, bank, projection,
moment) sit at the unit roots, and register gates come from the RTL's enables.
Synthesis puts every group of registers that is written under one condition
behind one ICG, and that condition becomes its enable. Every gate is
``ifc_clock_gate`` or that ICG, and its test enable is ``scan_en``.

A register gate samples its enable at its own clock pin, which the tree
reaches before the registers below it, while the registers that launch the
enable are clocked at the full insertion delay. From the launching register's
clock pin to the gate's ENA pin, an enable therefore has

.. code-block:: text

   T - (L_launch - L_gate) - t_setup - u

where T is the 941 ps period, L_launch and L_gate are the clock arrivals at the
launching register and at the gate, t_setup is the ICG's setup time and u is
the 28 ps setup uncertainty. On the top built at 3ef415b the gate of a
divider lane's remainder was reached at 707 ps at SS (early) and the lane's
step count, which launched its enable, at 943 ps, and the ICG's setup was
56 ps with a slow enable. That leaves 941 - 236 - 56 - 28 = 621 ps, or 681 ps
with the common path's credit. A register's clock-to-output takes 45 to 90 ps
of that, and an enable net that runs across the east strip took up to 350 ps
of buffered wire, so there is room for one or two gates and not for a compare
or a carry.

The rule at the top is that every register gate's enable is a register output
or at most two gates from register outputs. An enable that needs more logic is
worked out a cycle ahead from the next state of what it reads and registered,
so that the gate opens in exactly the cycles that the plain condition would
give. A port in ``clk`` never drives a gate's enable. The lookup port's
610 ps input delay leaves 331 ps, and at 3ef415b the gate of the request
fields, reached 230 ps ahead of them, missed by 28 ps. The request fields are
therefore registered in every cycle without a gate, and read only behind
``request_valid_q``. The AXI4-Lite VALIDs do drive gates through one gate,
because ``axi_clk`` leaves them 1,882 - 750 = 1,132 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Registers behind the gate
     - Enable
     - Depth
   * - the four partitions (carrier gates)
     - ``gate_q``, through a copy clocked from the top's delay line
     - register
   * - classifier queue entries (16 of 113)
     - ``entry_write_q``
     - register
   * - classifier job register (115)
     - ``grant_valid_q``
     - register
   * - preparation stage (246)
     - ``job_valid_q`` and not ``prep_valid_q``
     - one gate
   * - alignment stage (212)
     - ``prep_valid_q`` and not ``align_valid_q``
     - one gate
   * - divisors and lane registers (2 of 181)
     - ``lane_load_q``
     - register
   * - partial remainders and dividends (2 of 65, 2 of 34)
     - ``update_q``
     - register
   * - quotients (2 of 16, 2 of 12)
     - ``collect_q``
     - register
   * - classifier result register (52)
     - ``retire_ready_q`` and (``write_ready_q`` or not ``write_valid``)
     - one gate
   * - result-bank write register (53)
     - ``write_valid`` and ``write_ready_q``
     - one gate
   * - idle counts of the carriers (4 of 5)
     - ``tvalid_q``, ``hold_seen_q``, ``idle_change_q`` or not (``rst_n`` and
       ``enable_q``)
     - two gates
   * - lookup read address (8)
     - ``request_valid_q``
     - register
   * - partition port registers ``mom_data_q`` (4 of 113)
     - the partition's ``mom_valid``
     - partition's output register
   * - configuration copies (105)
     - ``config_load``
     - register
   * - configuration snapshots of the carriers (4 of 78)
     - ``snapshot_load_q``
     - register
   * - kappa thresholds of the slot tags (8 of 64)
     - ``slot_mark_q``
     - register
   * - first-beat tracking and start marks of the carriers (4 of 6)
     - ``gate_q`` of the carrier (``carrier_awake``)
     - register
   * - AXI4-Lite write address, write data, read address (12, 32, 12)
     - VALID and READY
     - port, one gate

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Clears the partitions, the classifier, the lookup pipeline and the
       result-bank flags. The stream TREADYs are low from the third ``clk``
       edge after ``rst_n`` falls until the carriers' own resets end.
       ``lu_ready`` is low while the core reset is active, from the third
       ``clk`` edge that samples ``rst_n`` low to the third that samples it
       high. The register file keeps its settings, and ``ERROR`` and
       ``SLOT_COUNT`` are cleared.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - Clears the register file, ``ERROR`` included, so every carrier enable
       falls and every carrier is reset and then put to sleep.
       ``SLOT_COUNT`` keeps its value. AXI4-Lite READY and VALID outputs are
       low while it is asserted.

Each reset is taken in through a two-flop synchronizer in its own clock and
asserts asynchronously to it, so its minimum length covers the synchronizer.
Only the first stage samples the pin, and only the second stage reads the
first.
Registers use synchronous reset from the synchronized reset, because no ASAP7
scan flop has an asynchronous reset.

A partition's reset always runs with its clock. ``ifc_clock_ctrl`` holds a
carrier in reset while the core reset is asserted or its enable is clear, and
for 16 ``clk`` cycles more, counted with the carrier's clock running. A
disabled carrier is reset first and then put to sleep. Its TREADYs are low
from the first reset cycle, so no beat is accepted while its logic is in
reset.

Sleep
-----

A carrier is put to sleep when it has been idle between slots for 16 cycles:
no slot in progress, no moment result waiting, and no TVALID on its streams.
The top raises ``pwr_sleep_req``. The partition, if still idle, raises
``pwr_sleep_ack`` and drops both TREADYs on the next edge, and the top then
closes the carrier gate from its own register of the acknowledge, so both
TREADYs are low before the gate closes. A TVALID on either stream, seen at the top's pins, opens the gate and
drops ``pwr_sleep_req``. The partition drops ``pwr_sleep_ack`` and raises its
TREADYs again. A beat offered to a sleeping carrier is taken at the fourth
``clk`` edge after the first edge that samples its TVALID, unless something
else holds it off. A TVALID that
arrives during the handshake cancels it. A sleeping carrier keeps its state.
With no traffic, a carrier falls asleep 21 cycles after the strobe of its last
result.

Power
-----

Full load is all four carriers bursting at one vector every four cycles
through symbols 0 to 3, with the projection running in symbol 3. Idle is every
carrier enabled with no traffic, the lookup port and AXI4-Lite quiet and no
SRAM enabled. One-carrier load is carrier 0 at full load with the other
carriers idle. Standard-cell power is judged at SS, 100 C against these
targets: idle at most 15% and one carrier at most 40% of full load, and at
least 90% of flops behind clock gates. Cells are RVT by default, LVT where
timing needs it, and SLVT only where LVT cannot close.

The static drop is judged at 1.25 times full-load power with 2.0 mW for each
enabled 256x128 and 0.6 mW for each enabled 256x34. The activity for the drop
is taken from symbol 3 with all four projections running, the worst sustained
window. The 3% limit is shared as 1.6% at the top and 0.8% inside a
partition, since their drops add.

Floorplan
---------

The partitions stack in a column on the west edge of the top, carrier 0 at
the north, and each takes its carrier's streams on its own west edge, where
the top's ``ccC_*`` pins sit at the partition's rows. The shared logic and the
eight result banks sit in a strip on the east edge, the banks in a column at
mid-height with their pins facing west, and the lookup port, ``clk`` and
``rst_n`` on the east edge beside them. AXI4-Lite, every ``scan_in`` and
``scan_out[8]`` enter on the north edge, and ``scan_en`` with ``scan_out[0]``
to ``scan_out[7]`` on the south edge.

Inside a partition the three 256x128 SRAMs stand upright in a row on the
south edge near the east end, pins facing west towards the projection array,
with 14 um of rows in front of each pin edge for pin access and hold buffers.
A column of rows about 12 um wide east of them holds the port registers and
the clock entry, and every pin except the streams is on the east edge.

The partition's core is sized from its synthesized area. With A the cell area
after synthesis, F the flop count, and each flop growing by 0.0729 um2 when it
becomes a scan flop, the placed area is (A + 0.0729 F) x 1.10 for repair and
buffering x 1.02 for taps. The SRAMs add 3 x 16.72 x 84 um2, and everything
is taken at 53% of a core twice as wide as it is tall. The netlist mapped to
LVT with the kit's adder cells (A = 11,735 um2, F = 13,427) gives a core of
about 260 x 134 um (262.7 x 138.2 um with its margins), against the plan's
first estimate of 192 x 90 um, because the partition came out about three and
a half times the planned cell count. The top's die follows from four such
partitions with channels of at most 12 um and an east strip sized at 53% for
the top's own cells and banks, which gives a die of 290.7 x 570.2 um and a
strip 19.4 um wide.

Partitions route M1 to M6 and expose their supply on M6 straps. The top
routes signals up to M7 and crosses every partition with M7 power straps at a
fixed pitch. M8 and M9 carry power only, from bumps on a 50 um pitch, VSS
offset from VDD by 25 um in x and y, each bump a 16 um pad on its rail's M9
straps.

Test
----

At-speed test is launch-on-capture. ``scan_en`` is static in capture, which
uses the functional paths, so the ``func`` mode times capture. Each partition
has eight chains on its clock. Chain i runs through partitions 0 to 3 and then
the top's own ``clk`` chain i, with a lockup latch wherever it leaves one
partition's gated clock. Chain 8 holds the ``axi_clk`` flops. No chain ends on
a synchronizer's first stage. ``scan_en`` is a buffered static net from its pin
to every scan flop and clock-gate test enable at both levels, never registered.
