Review of the rank rule's guards
================================

The guards of review row V2 were reviewed from the specification alone, by
working cases and by a second implementation of the hypothesis search
(``model/test_projection.py``). This record keeps what was run for rows V8
to V11 of the design review, at commits 6465511 to d97f670 on top of the
guards of e298505, and the fix of rows V8 and V9 that followed.

Second implementation against the model
---------------------------------------

The second implementation takes a covariance word and H to the winner and
its direction. Two runs of ``--count 50000`` (seeds 1 and 2) compared index,
rank, best rank-1 and rank-2 hypotheses, kept hypotheses and pairs, cut pair
scores, both rank tests and the direction on rank-1 and random channels of 2
to 12 bits, with residuals from the channel, random fields and zero fields::

   50000 inputs, 0 mismatches
   50000 inputs, 0 mismatches

Without the guards it matched main's model on 1,500 inputs of the same kinds. The
model's standard study (``test_model.py --confusion``) printed the same table
with main's model and with the guards.

What the cases decide
---------------------

We changed the second implementation one rule at a time and counted the PRGs
of every case whose winner or rank moved. Moving a limit by one bit and
dropping either layer from the pair rule are caught by ``guard_edges``. Two
readings of the text passed every case before ``guard_corners``:

.. list-table::
   :header-rows: 1

   * - Change
     - PRGs moved before
     - In ``guard_corners``
   * - left-out hypotheses dropped from the rank-1 maximum
     - 0
     - 4
   * - L(g) taken before the clamp to 1
     - 0
     - 7
   * - left-out pairs dropped from the rank-2 maximum
     - 0
     - 0 (not seen at the ports)
   * - no guards (main)
     - 30 and 17 (``rank1_channel``, ``guard_edges``)
     - 19

The bench passes with the new case, 16 of 16 items at the top and 15 of 15
at the partition, and the twelve runs add up to 33.1 s at a load average of
about 17. The modulations run built by hand with main's scorer fails::

   modulations: 236 lookups checked, 66 errors, 96118 cycles
   BENCH FAIL

Its 66 errors are the 30, 17 and 19 words in which main's model differs in
the three guard cases.

Rank-1 channels between the beams
---------------------------------

The generator's rank-1 channels rotate one antenna response by a beam's
codes, so every hypothesis has either no gain or at least 0.29 of ``tr G``.
Real line-of-sight channels do not sit on that grid. We drew channels
``H = h a^T`` with ``|h|`` from 0.3 to 1 of 300, 1,000 or 1,400, rounded, a
rank-1 QPSK interferer on a random hypothesis at 64 or 512, and noise of 0,
2 or 8 LSB. A PRG counts as lost when less than half of the interferer lies
along d.

.. list-table::
   :header-rows: 1

   * - Port phases
     - PRGs
     - Without guards
     - With the guards
     - Limit also against ``tr G``
   * - dual-polarized, two random phases
     - 758
     - 195 rank 2, 206 lost
     - 42 rank 2, 42 lost
     - 0
   * - four random phases
     - 999
     - 264 rank 2, 264 lost
     - 60 rank 2, 60 lost
     - 0

In the PRGs we looked at, the winning pair's weaker layer has 1% to 4% of
``tr G``, and its v comes from the 181/256 of the odd rotations. The worked case of row V8 is one of them.
The last column leaves a pair out also when
``L(v 2^(2 sG)) <= L(tr G) + L(max(g1, g2) 2^sG) - 10``. With it, the sent
hypothesis still won in all 1,000 PRGs of the generator's random channels
(``namp`` 2, ``yshift`` 9).

Small channels
--------------

On the generator's rank-1 channels with ``yshift`` of ``10 - hshift`` and
``namp`` 2:

.. list-table::
   :header-rows: 1

   * - ``hshift``
     - Median ``tr G``
     - PRGs
     - Rank 2 without guards
     - With the guards
   * - 1
     - 10,297,264
     - 202
     - 42
     - 0
   * - 6
     - 10,676
     - 216
     - 25
     - 1
   * - 7
     - 2,650
     - 240
     - 39
     - 42
   * - 8
     - 674
     - 234
     - 66
     - 97
   * - 9
     - 176
     - 234
     - 106
     - 158

The limit against ``tr G`` changes these by at most 4.

Not checked
-----------

Gate-level simulation, coverage and the mutant draw did not run on the new
case. The study scripts of this section are not kept, but the two studies
are now in the model's study (next section).

Limit against tr G and its floor
--------------------------------

Rows V8 and V9 have one cause. The odd rotations leave v an error that the
limit against ``g1 g2`` does not scale with: about ``2^-10 tr G (g1 + g2)``
from the 181/256 and up to about ``2^5 gmax`` from the floors, where gmax is
the larger g of the pair's layers. We took the review's limit against
``tr G`` and gave it a floor, so that a pair is also left out when
``L(v) + 2 sG <= max(L(tr G) - 10, 3) + L(gmax)`` (commit 94469b5 for the
text, 2550906 for the model and cases, 33fd828 for the scorer). gmax is
taken before the shared shift, since the scorer has those lengths in its
group stage. Both studies are now options of the model's study and run each
draw under four rules::

   python3 model/test_model.py --between-beams --jobs 2
   python3 model/test_model.py --small-channels --jobs 2

Between the beams (2,000 draws of each kind, PRGs whose sent beam has less
than 1% of the channel's gain not counted):

.. list-table::
   :header-rows: 1

   * - Port phases
     - PRGs
     - No guards
     - Limit against ``g1 g2`` only
     - With the limit against ``tr G``
   * - dual-polarized
     - 1,788
     - 513 rank 2, 541 lost
     - 119 rank 2, 119 lost
     - 0
   * - four free
     - 1,978
     - 515 rank 2, 515 lost
     - 92 rank 2, 92 lost
     - 0

These are our own draws of the review's description, which reproduce its
finding (42 of 758 and 60 of 999 with the limit against ``g1 g2`` only).
The floor changes none of these. On small channels (240 PRGs a row, namp 2,
``yshift`` of ``10 - hshift`` down to 0, PRGs whose sent layers miss the
antennas not counted), rank-1 PRGs read as rank 2:

.. list-table::
   :header-rows: 1

   * - Channel
     - ``hshift``
     - Median ``tr G``
     - PRGs
     - No guards
     - ``g1 g2`` only
     - ``tr G`` without floor
     - With the floor
   * - rank 1 on a beam
     - 7
     - 2,800
     - 186
     - 29
     - 39
     - 39
     - 5
   * - rank 1 on a beam
     - 8
     - 664
     - 191
     - 67
     - 73
     - 73
     - 5
   * - rank 1 on a beam
     - 9
     - 172
     - 192
     - 107
     - 141
     - 143
     - 0
   * - rank 1 on a beam
     - 10
     - 49
     - 198
     - 130
     - 129
     - 134
     - 1
   * - rank 1 between beams
     - 6
     - 10,760
     - 239
     - 75
     - 85
     - 29
     - 29
   * - rank 1 between beams
     - 8
     - 737
     - 239
     - 133
     - 214
     - 218
     - 117
   * - random
     - 10
     - 48
     - 240
     - 104
     - 107
     - 107
     - 111
   * - random
     - 11
     - 16
     - 240
     - 100
     - 101
     - 102
     - 65

With the limit against ``g1 g2`` only, the rows on a beam at ``hshift`` 7 to
9 come close to the review's 42, 97 and 158, which counted every PRG. At
``hshift`` 1 nothing changes: no rank-1 PRG reads rank 2 on any channel
with the floor, and all 480 random-channel PRGs keep their sent hypothesis.
Rank-2 interferers on random channels keep rank 2 in as many PRGs as
without guards up to ``hshift`` 10, though at ``hshift`` 10 the sent pair
wins in 115 against 123. At ``hshift`` 11, where H holds only -1 and 0, they
keep rank 2 in 79 of 240 against 170. The directions lost on small rank-1
channels with the floor (27, 35 and 77 at ``hshift`` 7, 8 and 9) are lost by
the rank-1 choice, not by rank 2.

We tried floors of 1 to 4 on the same draws (rank 2 of the rank-1 PRGs at
``hshift`` 7 to 10, and rank-2 PRGs that keep rank 2 at ``hshift`` 10):

.. list-table::
   :header-rows: 1

   * - Floor
     - On a beam
     - Between the beams
     - Random, rank 1
     - Random, rank 2 kept
   * - 1
     - 38, 67, 71, 74
     - 139, 211, 214, 206
     - 15, 57, 78, 106
     - 235
   * - 2
     - 35, 42, 44, 29
     - 129, 178, 172, 166
     - 15, 57, 78, 109
     - 235
   * - 3 (chosen)
     - 5, 5, 0, 1
     - 89, 117, 108, 84
     - 15, 56, 77, 111
     - 232
   * - 4
     - 0, 0, 0, 0
     - 33, 32, 35, 12
     - 15, 56, 76, 85
     - 205

A floor of 4 is the only one that raises rank 2 nowhere, and it takes the
channels between the beams much further. It also keeps rank 2 in only 2 of
240 rank-2 PRGs at ``hshift`` 11 and finds the sent pair in 79 at
``hshift`` 10 against 123 without guards, and it leaves no rank-2 winner in
``tiny_ranks``, ``tiny_layers`` and ``guard_corners``, whose exact pair
terms the bench would then no longer see. In 96 draws of ``guard_edges`` in
three layouts we found none in which the limits against ``g1 g2`` and
``tr G`` still moved a word both ways under a floor of 4. We kept 3, which raises rank 2 on
random channels at ``hshift`` 10 only, by 7 of 240 PRGs. Moving to 4 changes
one constant in the model and one in the scorer, but those three cases
would have to be drawn again.

The standard study (``--confusion``) printed the same table with the
earlier guards and with the floor, and ``--rank1-channels`` still loses no
direction. On 3,000 random full-scale channels nothing is left out. The
second implementation took the new limit from the text. Two runs of
``--count 50000`` found no mismatch, and it agrees on every PRG of the four
guard cases. Its worked case of row V8 now leaves pair 38 out (``L(v)`` of
15 against 17) and gives rank 1.

The scorer forms ``max(L(tr G) - 10, 3) + 24`` from the beam limit and, in
the group stage, the pair's limit on ``L(v)`` from the longer gain and the G
group's shift. That limit is merged with the one against ``g1 g2`` into one
5-bit length, which replaces the 6-bit span carried with the pair, so the
flop count rises by 3 only. Synthesis of 33fd828 with ideal wires, before
repair:

.. list-table::
   :header-rows: 1

   * - RTL
     - Partition cells
     - Flops
     - Area (um2)
     - WNS (ps)
     - Scorer endpoints below 0
   * - guards of 5b89093
     - 77,896
     - 13,617
     - 11,210
     - -255.4
     - 19
   * - limit against ``tr G`` (33fd828)
     - 77,945
     - 13,620
     - 11,199
     - -215.0
     - 35

::

   PASS  size         2 of 2 items passed, 22 s
   77945 cells (at most 78000), buffers and ties aside; 52000 planned

The 35 failing scorer endpoints are all in the pair and layer columns and
the compare's sign register (worst -159.6 ps at ``column_sum[55]``), which
repair handled before. The new registers have slack of +176.6 ps
(``pair_trace``) and +419.0 ps (``carried_limit``), and ``held_u`` +591.2
ps. The scorer-level simulation in the build folder still counts 69 cycles
from start to done. 55 cells are left under the ceiling.

New case and bench
------------------

The generator's channel 2 draws a rank-1 H with three port phases in steps
of 1/32 of a turn. The case ``between_beams`` puts it on all four carriers.
Seven of its words are rank-2 PRGs with the earlier guards and rank 1 now,
and 17 differ from main's model. The bench passes at both levels, 15 of 15
items at the partition in 144 s and 16 of 16 at the top in 138 s::

   modulations: 342 lookups checked, 0 errors, 107064 cycles
   BENCH PASS

The same bench built by hand with the scorer of 55005cc fails::

   modulations: 295 lookups checked, 47 errors, 107064 cycles
   BENCH FAIL

Its 47 errors are exactly the words in which the earlier model differs from
the new one: 7 in ``between_beams``, 9 in ``guard_edges``, 11 in
``guard_corners``, 17 in ``tiny_layers``, 1 in ``tiny_ranks`` and 1 in
``tiny_channel``, whose slot is sent twice. The limits moved by one bit
either way change 1 to 3 words of the new ``guard_edges`` each. Lint
(Verilator ``-Wall``) gives the same 15 warnings as before, and sign-off's
design check passes at both levels (14 of 14 items each).

Not checked
~~~~~~~~~~~

The new limit was not reviewed by anyone outside this change. Gate-level
simulation, equivalence, coverage, the mutant draw, placement and timing
after repair did not run on it. The correlated channels of row V3 were not
drawn again, so how often a pair is left out there with the floor is not
known. The floor still raises rank 2 by 7 of 240 PRGs on random channels at
``hshift`` 10.
