Late channel bursts
===================

The channel windows of run record 25 closed any window at the edge where the
pins took a residual beat with TUSER 0 that started a burst. Three cases of a
late channel burst came out wrong, one of them new with that change. This
change goes into the same layout as run records 24 and 25: the partition was
built again from synthesis, and the top is built again on its views.

The fault
---------

The specification allows a late channel burst, so symbol 4 of a slot can wait
at its start for the slot's H while the pins go on taking residual beats.

* A residual beat with TUSER 0 inside such a slot (beat 1, 3 or 6 of symbol
  4) closed the slot's window at the pins and lowered the channel TREADY for
  good. The burst was never taken, symbol 4 never moved on, and ERROR stayed
  0 until the carrier was reset. This case was new with run record 25.
* A bad beat with TUSER 0 at beat 23 of symbol 3 or beat 0 of symbol 4 closed
  the window as well, because the controller's ``window_new`` for that beat
  won over the discard. A's burst then waited with TREADY low, and B's window
  took it as B's own estimate, with no error. C took B's, and so on.
* ``rst_n``, or the carrier's enable cleared and set again, closed the
  window. Only a burst that starts with TUSER 3 opens a drop window for a
  dropped slot, so the rest of a slot cut in symbol 4 or later had none, and
  its channel beats waited for B's window.

In all three the bad beat or the reset is inside a slot whose channel burst
is still to come, so no slot start can lie there under the source rule.

The mend
--------

A window that keeps a running slot's channel beats now stays open for that
slot's burst whatever the residual stream brings. A discard turns it to
dropping the rest of the burst up to the channel TLAST, as before, and
neither the pins nor ``window_new`` close it.

A beat with TUSER 0 that starts a burst is a slot start at the pins
(``res_start``) only if the slot before owes no channel burst. A slot owes
its burst from the first beat of its first burst with TUSER 3 until the
burst's TLAST is taken or its beat ``4 * prg_count - 1`` reaches the port
register (``burst_owed``, armed once a slot through ``three_seen``). The mark
goes with the beat through the port register and the ingest buffer (one more
bit in each of the eight entries), and the controller raises ``window_new``
and ``window_zero`` from it, so ``pin_ahead`` counts the same starts at both
ends.

A reset now leaves the window dropping, so the rest of the interrupted
slot's burst is dropped up to its TLAST or the next slot start. After a reset
no burst is owed, and ``three_seen`` stays set until the next slot start, so
the rest of a slot cut in its symbol 3 arms nothing.

The interface now also bounds a channel burst at its end: it must be taken
in full before the first beat of the next slot's symbol 0 is offered. A
dropped slot's burst offered after that cannot be told from the next slot's
own by any design. A source that stops a bad slot and starts the next one
first sends the bad slot's whole burst if the pins took the first beat of its
symbol 3 residual burst, and otherwise none.

Bench
-----

The stream sources now hold a slot's first residual beat until every earlier
channel burst has been taken, and fail a run whose source breaks that bound
(``first beat of slot N offered with K channel beats of slot M not taken``).
With the wait skipped by a temporary plusarg, the check fired at B's first
offer in case 6b on the RTL before the mend::

   ERROR cycle 111179 carrier 0: first beat of slot 10 offered with 4 channel beats of slot 9 not taken

Cases 6a to 6c (14 rounds) follow S2 and 5a to 5d in the ``errors`` run
(verification plan, Bench runs). Slot A's burst comes D cycles after the pins
take beat 23 of its symbol 3, and B, C and D are clean. On the RTL before the
mend every round stalls, since the source now waits for A's burst instead of
letting B take it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - First message before the mend
   * - 6a, TUSER 0 at beat 1, 3 or 6 of A's symbol 4, D = 200
     - ``case 6a at beat 1 of symbol 4, slot 0: carrier 0 stuck in symbol 4
       with 4 channel beats pending, no beat taken for 1000 cycles``
   * - 6b, TUSER 0 at beat 23 of symbol 3 (D = 0, 20, 100) or beat 0 of
       symbol 4 (D = 20, 100)
     - ``case 6b at beat 23 of symbol 3, D = 0, slot 10: carrier 0 stuck in
       symbol 13 with 4 channel beats pending``
   * - 6c, ``rst_n`` or the enable in A's symbol 4, after 0, 1 or 2 of A's
       channel beats, D = 100
     - ``case 6c, rst_n after 1 channel beat, slot 33: carrier 0 stuck in
       symbol 13 with 3 channel beats pending``

With the mend all twelve runs pass, cases 1a to 1f, S2 and 5a to 5d among
them (34.5 s with the new cases, 42.1 s at a load of 10 after the slot that
catches control mutant 100 was added; runs/carrier_mutant_survivors.rst).
In 6c A's channel beats are spaced 12 cycles apart around ``rst_n`` and 24
around the enable, since the carrier can still take beats for up to 3 edges
after ``rst_n`` falls; the bench fails a round in which the carrier took more
or fewer of A's beats before the reset than planned. The bench sees the ports
only, so in 6a it cannot tell whether A's burst was kept and then dropped.

Partition layout
----------------

The partition was built again by ``make THREADS=8 final-carrier
abstract-carrier`` from synthesis on the RTL of 51ecf05: 83,928 cells in the
synthesis report, 50.0% placed utilization at the outline goal, global route
without overflow (setup -0.3 ps and hold +13.7 ps at SS, hold +9.9 ps at FF
after two repair rounds), and a detailed route with no violations in
2 h 04 min at 8 threads (25,442, 3,486, 2,348, 54, 4, 4 and 0 violations, a
peak of 33.3 GB). The ECO then stopped the build:

.. code-block:: text

   before: SS: setup WNS 0.5 ps, hold WNS 18.9 ps; FF: setup WNS 241.1 ps, hold WNS -0.9 ps
   after recovery: SS: setup WNS 0.8 ps, hold WNS 22.8 ps; FF: setup WNS 232.1 ps, hold WNS -0.2 ps
   flavour fixes: 1 faster for slew, 0 faster for setup, 0 slower for hold, 0 taken back
   flavour fixes left hold -0.2 ps at FF, so the stage repairs and routes
   hold repair: 1 cells added
   detailed route, iterations 0 and 1: 817 and 816 violations (202 M1 and 612 M2 spacing)

On every earlier partition the ECO met its targets with flavour swaps alone
and wrote its database with no route. This time one scan-in path, from
``scan_in[6]`` through three hold buffers to the first flop of chain 6,
kept -0.2 ps of hold at FF in the flow's merged mode, and the flavour fixes
swapped none of its cells. The stage put in one hold buffer and started the
whole-partition detailed route, which at 4 threads took 42 minutes an
iteration at 32 GB and did not lower its 816 spacing markers on M1 and M2.
The route was stopped in its third iteration. The markers sit where no
wire was destroyed, and the route before the ECO ended with none, so they
come from the router's second reading of the routed partition, not from the
one buffer.

The cause of the hold miss was in the ECO's own first step. To bring the
port registers within 30 ps of the mean, it moved three leaf buffers of the
covariance bank's gated tree to RVT, among them the one that clocks
``u_cov_bank.u_bank2.write_data[8]``, the first flop of scan chain 6. That
flop was 50 ps early, and the swap delayed its clock by 9.3 ps at FF, while
its scan-in path, three hold buffers from ``scan_in[6]``, had 2.0 ps of hold.
Recovery then made the hold buffers RVT, so no flavour fix was left::

   before the swaps: write_data[8]/SI hold at FF +2.0 ps
   after the ECO's swaps: -0.2 ps (capture clock 317.7 -> 327.0 ps)
   each hold buffer back to LVT as well: -2.5, -5.0, -7.4 ps

The port-clock step now takes back every swap to RVT that leaves a register
below it short of hold at SS or FF (flow/eco.tcl, 6029059). On this layout it
took back three (``clkbuf_leaf_41__075693_``, which clocks ``write_data[8]``,
and two of the tree's port delay buffers), and the stage met every target
with swaps alone, so it placed and routed nothing::

   clock: 9 cells swapped, 3 taken back for hold, register mean 568.4 ps, port registers from 518.5 to 591.0 ps
   recovery: 63530 swaps kept, 95106 cells: RVT 66.7% LVT 31.5% SLVT 1.8%
   after flavour fixes: SS: setup WNS 0.8 ps, hold WNS 22.8 ps; FF: setup WNS 232.1 ps, hold WNS 7.8 ps
   flavour fixes met every target, so nothing is placed or routed

The register at 518.5 ps is ``write_data[8]`` itself, 49.9 ps before the
mean by the stage's reading, and sign-off counts it as a port register in
``func`` as well (below).
The fresh load that follows the ECO read setup at SS at -13.3 ps where the
ECO had read +0.8 ps, as on run record 25, and two swaps took it to +3.4 ps::

   11_eco loaded afresh: SS: setup -13.3 ps, hold 22.8 ps; FF: setup 232.1 ps, hold 7.8 ps
   _151131_ FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L
   _110168_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
   2 cells faster: SS: setup 3.4 ps, hold 22.8 ps; FF: setup 232.1 ps, hold 7.8 ps

Why the whole-partition route of the first ECO stalled on 816 spacing
markers was not found, and no later stage needs it.

The top's flow on the previous views
------------------------------------

With the crossing rule and the die's x margin of run record 25 mended, the
top's flow (``make THREADS=6 final-top``, 4 threads for the ECO and clock
stages) ran again on the partition views of run record 25, in a build folder
of its own, beside the partition's build. Its floorplan gives a die of
285.930 x 561.600 um (160,578 um2), under the goal of 161,000 um2. Global
route had no overflow, and the detailed route ended with no violations in
31 minutes at a peak of 16.4 GB. The enable-copy stage moved the copies'
clock from 477.1 to 587.7 ps and routed clean, and the ECO ended::

   after route, extracted: SS: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 5.6 ps, THS 0.0 ps; FF: setup WNS 58.3 ps, TNS 0.0 ps, hold WNS 7.2 ps, THS 0.0 ps;

The clock stage's first round began with one clock pin at 68.6 ps of slew
at SS, port registers from -25.4 to +65.0 ps of their clock's mean, and 21
crossings from 300.2 to 504.8 ps, all routed again at wide spacing. It was
stopped in that route, because with the partition's ECO route at 32 GB the
machine had no memory left for both. That top is not the design, since the
partition changes here, so its run stops there.

Partition sign-off
------------------

The ECO's result went through the final views and abstract (make's chain
from ``11_eco``, with no stamp written by hand), and the whole sign-off run
(``signoff run signoff/ifc_carrier.toml -j 8 --record``, 27 minutes beside
the top's placement) ended::

   FAIL  size         fail cells: 78239 cells (at most 78000), buffers and ties aside; 52000 planned
   FAIL  clocks       fail port_skew/func/SS/clk: 0.047768 ns (at most 0.04705), u_cov_bank.u_bank2.write_data[8]$_SDFF_PP0_/CLK at 0.4794, mean 0.5271; 1 of 351 port registers over
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   SIGNOFF FAIL ifc_carrier (not signed off): 25 passed; failed: size, clocks; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run record 25 (9f401eb)
     - This run (51ecf05)
   * - cells after synthesis, and without buffers and ties
     - 83,648, under 78,000
     - 83,925, 78,239
   * - setup at SS, hold at FF (sign-off)
     - +8.1 ps, +7.6 ps
     - +3.4 ps, +7.8 ps
   * - port skew at SS, clock slew at TT
     - 33.9 ps, 46.0 ps
     - 47.8 ps (fail), 59.0 ps
   * - static drop, sign-off (limit 0.8%)
     - 0.63%
     - 0.48%
   * - utilization, SLVT, flops behind clock gates
     - 53.6%, 2.3%, 99.1%
     - 53.6%, 1.8%, 99.1% (13,524 of 13,652)
   * - sign-off power at SS (workload, symbol 3)
     - 27.20 mW
     - 27.24 mW
   * - coverage, lines and branches
     - 100%, 99.9%
     - 100%, 99.9%
   * - mutants, full draw and control
     - 25 of 30, 15 of 20
     - 25 of 30, 15 of 20

Both failures are of this layout. The RTL change added 280 cells after
synthesis, and the partition had under 60 to spare under its ceiling, so
the size check needs cells taken out elsewhere before the next layout. The
port skew is the flop that the ECO left early when it took back the swap of
its leaf buffer for the scan-in hold; sign-off counts it as a port register
in ``func`` too, and it misses by 0.7 ps at SS (29.6 ps at TT, and FF's
worst is another register). A delay on its scan-in path, which needs a
routed cell, or a clock swap one level up would serve both checks; neither
was tried.

In the control draw mutant 100 is now caught, as the new slot of
small_counts showed by hand, and a new survivor takes its place: 108,
``beat_symbol == 4'd3`` inverted in the controller's ``window_drop``. It
opens a dropped slot's drop window at its first burst that does not start
with TUSER 3 instead, which no run shows at the ports, since each dropped
slot's channel burst in the bench is offered from its symbol 3. A dropped
slot whose burst is offered early would show it, as a channel beat taken
before its symbol 3. Case 6d (a78e861) is that input: slot A carries a
wrong TUSER on beat 5 of symbol 1 and offers its burst from the cycle after
its first residual beat, and B and C follow. With the mutation applied by
hand to a copy of the RTL the errors run fails on the source's existing
check, and without 6d it passes::

   ERROR cycle 169777 carrier 0: channel beat of slot 47 taken before its first beat of symbol 3

All twelve runs pass on the RTL in 28.7 s. No sign-off run has counted the
control draw with 6d yet; it passed at 15 of 20 without it.

The project's own checks on this partition: the scan shift simulation passes
on its scan netlist (8 chains over 1,963 cycles), and the four-state check
passes on the synthesized netlists of both levels. The launch-on-capture
pattern, flat timing and the netlist bench were not run on it, since the
top has not been built on its views yet. The top's build on them started
after the abstract and had passed its ECO and was in its clock stage when this
record was written.
