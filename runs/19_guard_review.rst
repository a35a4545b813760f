Review of the rank rule's guards
================================

The guards of review row V2 were reviewed from the specification alone, by
working cases and by a second implementation of the hypothesis search
(``model/test_projection.py``). This record keeps what was run for rows V8
to V11 of the design review, at commits 6465511 to d97f670 on top of the
guards of e298505.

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
``H = h a^T`` with |h| from 0.3 to 1 of 300, 1,000 or 1,400, rounded, a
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

The proposed limit was not put in the model, the RTL or the model's study,
and its cells were not counted. Gate-level simulation, coverage and the
mutant draw did not run on the new case. The study scripts of this record
are not kept.
