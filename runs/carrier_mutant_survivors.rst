Partition mutants of the channel-window draw
============================================

The partition's mutant check places each mutant in carrier 0 of the top's
testbench and runs the same twelve runs. Its last run caught 25 of 30 in the
general draw, against a bar of 26, and 15 of 20 in the control draw, against
14. The small_counts run now ends with one slot that catches control mutant
100. The five survivors of the general draw were measured again, and no legal
stimulus reaches any of them.

Mutant 100: a projection request lost to the ingest unit
--------------------------------------------------------

The covariance bank grants one request a cycle, the moment unit first, then
the ingest unit, then the projection. Mutant 100 drops the ingest term from
``projection_req_ready``, so the projection is told that its request was
taken in a cycle in which the ingest unit's request is granted instead. A
lost direction write leaves the covariance word at that PRG's address, and a
lost read leaves the projection waiting for its response.

The two units make requests together only in symbol 3. A monitor on carrier
0's bank ports in a scratch build saw no cycle with both in any of the twelve
runs, apart from the random state before the first reset. At full rate each
unit's requests keep fixed places against the beats. Channel bursts spaced
over 8 to 22 vectors, or sent 100 and 300 cycles late, moved the projection
without a meeting on ``tiny_channel``. Gaps between beats shift one unit
against the other. With gaps of up to two cycles a PRG takes about 120
cycles, and the direction write of PRG p lands near the ingest unit's update
of PRG p + 2. Over 40 seeds, 27 put the two in one cycle within three slots
of ``tiny_channel``. At the bench's own seed, one slot of ``weak_pair`` does
it in PRG 0, whose direction write asks for the bank in the cycle of the
ingest unit's write of PRG 2 (the RTL holds it off one cycle).

The small_counts run now ends with that slot, carrier 0 alone at four PRGs
with ``beat_gap_limit`` 2. With the mutant applied by hand to carrier 0 of a
copy of the RTL, in the same Verilator build as the bench, the run fails on
the one lookup of the PRG whose write was lost::

   bank monitor, RTL:  projection write with ingest write at 33253 ns
   ERROR cycle 40286: lookup carrier 0 PRG 0 returned 237637eff, expected 20ad13138
   small_counts: 118 lookups checked, 1 errors, 40300 cycles      (mutant)
   small_counts: 119 lookups checked, 0 errors, 40300 cycles      (RTL)

All twelve runs pass on the RTL, and the eleven other runs pass with the
mutant.

The general draw
----------------

Verification, section Mutants, gives the arguments and proofs for the five
survivors 11, 13, 15, 28 and 29. Each was applied by hand to carrier 0 of a
copy of the RTL and passes all twelve runs, with the new slot included.
The measurements below were taken again for this record.

Mutant 13 keeps the ingest buffer's occupancy through a reset, while its
pointers are cleared. The slot controller clears its output register on the
first reset edge and then accepts a beat in every reset cycle, so the
buffer drains one stale beat a cycle. The top holds a carrier in reset for at
least 16 cycles, and the buffer holds at most 8 beats in operation (13 from a
random start), so it is empty when the reset ends. A reset in symbol 4 of
``tiny_channel`` while the symbol waits 400 cycles for a late channel burst,
20 and 150 cycles into the wait, found 4 and 7 beats in the buffer. The
mutant passes, and a monitor read an occupancy of 0 at all 34 releases in
the twelve runs with the mutant, after up to 8 beats at a reset::

   rst_n 0 occupancy 7       (reset 150 cycles into symbol 4)
   rst_n 1 occupancy 0       (release, mutant)

A shorter reset at the partition's own pin would show the mutant, but the
specification sets ``rst_n`` at 4 cycles or more, and the top then gives the
partition at least 16 more.

Mutant 28 inverts bit 5 of ``score_prg`` at the register's output, and the
hold path reloads that output, so the bit toggles on every edge until the
next handoff. The moment word goes to the right address whenever an odd
number of edges separates the handoff from ``direction_start``, whatever the
PRG's index, so PRG counts above 32 change nothing. The distance was 70
edges in every PRG of carrier 0 in the twelve runs. In the backlog of
late_channel the direction unit went idle one cycle before the score unit
finished, which leaves room for a write held off two cycles, and no input
holds it off three.

Mutant 29 inverts bit 2 of the second layer's n mantissa (bit 14 of
``layer_n``) at its register's input, so a load stores it inverted and every
held edge toggles it. Every pair loads the register on its G cycle, from the
P result held the cycle before, and ``layer_decide`` reads it two edges
later, when it is right again. P and G results alternate, so no two loads are
adjacent. Its proof was not run again.

Mutants 11 and 15 keep the projection's clock gate open on every edge. With the
gate's enable low every unit of the projection is idle, and each register
loads the value it already holds.

The control draw
----------------

Mutants 107, 109, 110 and 112 pass all twelve runs and are argued equivalent
in Verification, section Mutants. A scratch run sent a discard on the first
beat of PRGs 1, 2 and 4 in symbols 7 and 13 of ``tiny_channel``, so that a
PRG's last vector was still in the moment pipeline, with clean slots after
it. Mutant 112 passed every one.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
   * - 100, ``ifc_cov_bank`` ingest term of ``projection_req_ready`` stuck
     - survived
     - small_counts fails (1 lookup)
   * - 11, 15, projection clock gate always open
     - survived, argued equivalent
     - survived, argued equivalent
   * - 13, ``ifc_ingest_buffer`` occupancy kept through reset
     - survived, proved equivalent under the top's reset
     - unchanged
   * - 28, ``ifc_projection`` ``score_prg[5]`` inverted at its output
     - survived, argued equivalent
     - unchanged
   * - 29, ``ifc_proj_score`` ``layer_n[1][2]`` inverted while held
     - survived, proved equivalent
     - unchanged
   * - 107, 109, 110, 112
     - survived
     - survived, argued equivalent

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - small_counts, cycles
     - 33,462
     - 40,300
   * - small_counts, lookups checked
     - 113
     - 119
   * - small_counts, run time
     - 1.8 s, 2.2 s
     - 1.7 s, 1.9 s
   * - twelve runs, run time
     - 42.6 s, 40.5 s
     - 43.0 s, 43.6 s

Both benches were built apart and timed in turn, two rounds each, with
``scripts/run_bench.sh`` on a machine at a load average of 8 to 9, where the
spread of one run between rounds is larger than the new slot. The slot alone,
started from reset in a scratch build, takes 0.17 to 0.21 s (0.13 to 0.17 s
of CPU) for its 6,838 cycles. Under this load both benches exceed the 40 s
of the runs. Before the change the twelve runs took 26.8 s on a quieter
machine and 32.2 s in sign-off's last bench check, to which the slot adds
about 0.2 s.

Not checked
-----------

The sign-off mutant check was not run on this testbench. If its draw stays
the same, the control draw should reach 16 of 20, and the general draw stays
at 25 of 30, one short of its bar, since none of its five survivors can be
caught. The new slot catches mutant 100 through the gaps that the source
draws at the bench's seed, so a change to the order of the source's timing
draws can move the meeting out of the slot. The search scripts, the monitors
and the scratch builds are not kept.
