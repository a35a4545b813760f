Sleep monitor and the partition's mutant draw
=============================================

The sleep run puts a TVALID at every edge around the handshake, but the
bench saw the handshake through the top's TREADYs alone. The rule that both
TREADYs fall on the edge after ``pwr_sleep_ack`` rises and stay low while it
is high, and the rule that they are low before the carrier gate closes, were
checked nowhere, because the acknowledge and the partition's clock are inside
the top.

Monitor
-------

We first wrote the monitor into the testbench, reading ``dut.u_carrier0`` to
``dut.u_carrier3`` by hierarchical name. Sign-off's design check refuses
that::

   FAIL  design       13 of 14 items passed, 6 s
           fail bench/inside: 28 places where the bench reaches inside the design: tb/fortepiano_ifc_tb.sv:283 dut.u_carrier0, ...

The monitor (``scripts/sleep_monitor.sv``) is therefore bound into the
testbench by ``scripts/run_bench.sh`` alone, and CI now runs that script
after the sign-off checks. Sign-off's own bench is unchanged. The monitor
reads ``clk``, ``rst_n``, ``pwr_sleep_ack``, both TVALIDs and both TREADYs at
each copy's ports, and its three checks are given in Verification, section
*TVALID around the sleep handshake*.

Two of the checks are not the plain rule:

* A beat taken while the acknowledge is high is legal in the acknowledge's
  first cycle, since TREADY is registered and falls only at the edge that
  ends it. Failing every such beat failed main's RTL in the sleep run at
  cycle 45763, on carrier 0's residual TVALID at the sweep's edge 0
  (``carrier 0 slot 12: residual TVALID at sleep point 0, TREADY fell at 0,
  first beat waited 0``). The check now fails such a beat only when the
  acknowledge does not fall at the same edge, and a TREADY is judged only in
  the acknowledge's second cycle or later.
* The clock check fails at the first ``clk`` edge that the carrier gate
  withholds while a TREADY is high, not after three. One withheld edge is
  enough to lose a beat, which is what the earlier-TREADY variant below
  does.

On main's RTL (06dc167) all twelve runs pass and the monitor prints nothing,
in 32.6 s. Sign-off's bench is unchanged by the monitor, and its design and
bench checks pass at both levels (``--only design,bench -j 1``). At the top,
where the runs took 32.6 s::

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 229 s

and at the partition, beside three Verilator builds of ours::

   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        15 of 15 items passed, 269 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow

Checks against changed RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each copy was built with ``scripts/run_bench.sh`` outside the repository.

.. list-table::
   :header-rows: 1

   * - Change
     - First failure
     - Runs failed
     - Runs failed by the bench's own checks
   * - the partition's ``ready_hold`` taken through one more register
     - ``ERROR cycle 86 carrier 0: TREADY high (residual 1, channel 0) in
       the second cycle of pwr_sleep_ack`` (idle)
     - 12 of 12
     - 1 (sleep, ``carrier 1 TREADY fell 1 cycles after a TVALID in the gap
       before slot 13``)
   * - the top closes the carrier gate on its request, without the
       acknowledge
     - ``ERROR cycle 84 carrier 0: clock edge withheld from the partition
       with TREADY high (residual 1, channel 0)`` (idle)
     - 12 of 12
     - 11 (registers passes)
   * - the partition's acknowledge ignores the TVALID pins
     - ``ERROR cycle 45767 carrier 0: pwr_sleep_ack still high an edge after
       a beat was taken in its cycle`` (sleep)
     - 1 of 12
     - 1 (sleep, from cycle 47393, ``carrier 0 TREADY fell 2 cycles after a
       TVALID in the gap before slot 13``)
   * - the earlier-TREADY variant below
     - ``ERROR cycle 44422 carrier 2: clock edge withheld from the partition
       with TREADY high (residual 1, channel 0)`` (sleep)
     - 1 of 12
     - 1 (sleep, from cycle 46164)

Each check fails on one of the changes. The first change is the kind of
fault the monitor was written for, and only one of the bench's own checks
sees it, in one run. The others are seen by the bench as well, but later and
further from the cause.

Earlier-TREADY variant
----------------------

A variant of the partition makes both TREADY registers take the
acknowledge's next value, so that TREADY falls on the edge that raises
``pwr_sleep_ack``. It fails the sleep run (seed 8). Carrier 2 gets its
residual TVALID in the acknowledge's second cycle (cycle 44420 below, the
sweep's edge +2), when TREADY is already low. At the next edge the partition
drops the acknowledge and, since TREADY now follows the acknowledge's next
value, raises TREADY at once, while the top closes the carrier gate at that
same edge from its register of the acknowledge of the cycle before. The
source then sees TVALID and TREADY high at the edge that ends cycle 44421,
which the partition never gets, so the slot's first beat is lost, the slot is
discarded as one beat short, and the carrier, with no results to send, sleeps
22 cycles after its last beat instead of 67. On main's RTL TREADY rises one
edge after the acknowledge falls, when the gate is open again. A scratch
print of the variant, at the falling edge of each cycle::

   cycle  req  ack_q  gate  tvalid_q | ack  res_tvalid  res_tready   (carrier 2)
   44419  1    0      1     0        | 1    0           0
   44420  1    1      1     0        | 1    1           0
   44421  1    1      0     1        | 0    1           1
   44422  0    0      1     1        | 0    0           1
   44423  0    0      1     0        | 1    0           0
   44424  0    1      1     0        | 0    0           1

The variant was not committed.

Partition mutant draw
---------------------

``signoff run signoff/ifc_carrier.toml --only mutants -j 3`` on 06dc167
(832 s) gives the figures and survivors of b02f8c8. The draw takes each
mutant from its expression's own text, so edits elsewhere seldom move it,
and none of this draw lies in the acknowledge's registers::

   OPEN  mutants      1 of 2 items passed, 832 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
           note: survivor 11 (all): rtl/ifc_carrier.sv:333: projection_enable stuck at 1
           note: survivor 13 (all): rtl/ifc_ingest_buffer.sv:43: ... stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_ingest.u_buffer.occupancy
           note: survivor 15 (all): rtl/ifc_clock_gate.sv:9: u_bank_gate.test_enable stuck at 1 at pin SE of u_projection_gate.u_icg
           note: survivor 28 (all): rtl/ifc_projection.sv:228: u_projection.score_prg[5] inverted (Yosys's $dff, pin Q, bit 5 of 8)
           note: survivor 29 (all): rtl/ifc_proj_score.sv:892: bit 14 of the value after 'if (first_feed) begin' inverted, in the logic of u_projection.u_score.layer_n

The control draw catches 16 of 20 (survivors 100, 107, 108 and 109) and
passes. The same check on the bench with ``tiny_cross`` (b18938a, 751 s)
gives the same figures and survivors. The sleep monitor is not part of sign-off's bench, so it cannot
catch anything here, and no drawn mutant touches the handshake.

Every survivor is a change that no legal input shows at the partition's
ports, so none got a bench case. Proofs with
``tests/formal/mutant_proof.py`` at this RTL::

   mutant 29: PROVED equivalent (partition: ifc_proj_score layer_n[1][2] inverted while held)
       miter                         : i/o = 1669/    1  lat = 4527  and =  87653  lev = 89
       NBeg = 87653. NEnd = 0. (Gain = 100.00 %).  RBeg = 4527. REnd = 0. (Gain = 100.00 %).
   mutant 29 --control: NOT EQUIVALENT, the engine found a trace
       Output 0 of miter "miter" was asserted in frame 1.
   mutant 14: PROVED equivalent (partition: ifc_ingest_buffer occupancy kept through reset)
       NBeg = 10513. NEnd = 10465. (Gain =   0.46 %).  RBeg = 1857. REnd = 1850. (Gain =   0.38 %).
       Networks are equivalent.  Time =    81.27 sec
   mutant 14 --control: NOT EQUIVALENT, the engine found a trace
       Output 0 of miter "miter" was asserted in frame 17.
   mutant 12: UNDECIDED, no verdict within 3600 s (partition: projection_enable stuck at 1, so the projection's clock never stops)
       NBeg = 257648. NEnd = 219052. (Gain =  14.98 %).  RBeg = 16784. REnd = 16600. (Gain =   1.10 %).
       No output asserted in 40 frames. Resource limit reached (conf limit 0). Time =     7.07 sec

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it does
     - Action
   * - 13
     - ingest buffer occupancy kept through reset
     - proved equivalent under the top's carrier reset (script's 14, 81 s),
       control ends in a trace
   * - 29
     - ``layer_n[1][2]`` inverted, also while held
     - proved equivalent (4,527 registers, all merged) once the script's
       edit named the lines that the guards had moved, and its control ends
       in a trace
   * - 11
     - projection clock enable stuck at 1
     - argued equivalent as before, a miss. The proof (script's 12) was
       given 3,600 s in place of 1,200. Signal correspondence took about
       2,350 s and merged 184 of 16,784 registers, ``dprove`` gave no
       verdict in the rest, and the search found no trace in 40 cycles
   * - 15
     - test enable of the projection's gate stuck at 1
     - the same open gate as 11 in function mode, so the same miter and
       argument
   * - 28
     - ``score_prg[5]`` inverted at its output
     - argued equivalent as before. A count bound into a scratch build
       found all 1,334 direction starts of the twelve runs, on all four
       carriers, 70 edges after their handoff, so the toggling bit is
       always read right

Top draw
--------

``signoff run signoff/fortepiano_ifc.toml --only mutants -j 1`` on 06dc167
(4,021 s, on one core beside the other jobs) passes, but with one survivor
more than on b02f8c8::

   PASS  mutants      2 of 2 items passed, 4021 s
           note: survivor 9 (all): rtl/ifc_proj_cut.sv:87: bit 1 of the value after 'if (mid_valid) begin' stuck at 1, in the logic of u_carrier1.u_projection.u_score.u_cross_cut.negative (Yosys's $mux, pin Y, bit 1 of 2)
           note: survivor 28 (all): rtl/ifc_moment.sv:358: u_carrier2.u_moment.m2[12] inverted in 'm2 <= m2_next;', in the logic of u_carrier2.u_moment.m2 (Yosys's $mux, pin A, bit 12 of 16)

Its report gives ``28 of 30 caught (3 others proved equivalent, 1 set
aside)`` and ``16 of 20 caught (4 others proved equivalent)``, with 90, 92,
99 and 102 in control as before. Survivor 9 makes
carrier 1 take every non-negative imaginary part v of a pair's cross term as
-v - 1, the change of mutant 8 of the earlier draw one stage later.
``tiny_layers`` caught that one on carrier 1, but the guards moved 17 of its
words, and none of carrier 1's winners there depends on that sign any more.
We wrote the change into a copy of the model's pair terms. Over the cases it
changes only a word of ``noise_tie``, which runs on carrier 0 alone, while on
the ``tiny_layers`` channel at carrier 1 it changes a word at 131 of 400
seeds. The new case ``tiny_cross`` is that channel with seed 0x33D, where it
changes at least one word on every carrier, and the modulations run sends it
after ``tiny_layers``. Sign-off's mutated bench of the run above, given
``+case=tiny_cross`` in place of the run's first case, fails with the mutant
and passes with none::

   mutant 9:   ERROR cycle 10973: lookup carrier 1 PRG 7 returned 2b25b1b2a, expected 2b6e000aa
   no mutant:  modulations: 355 lookups checked, 0 errors, 117220 cycles

With the case in the modulations run, all twelve runs pass with
``scripts/run_bench.sh`` (34.1 s) and in sign-off's design and bench checks
at both levels (``--only design,bench -j 1``, runs 40.2 s at the top beside
a mutant run on three cores, 28.8 s at the partition).

The same check with the case (``-j 3``, 1,275 s) catches 9 in modulations
and gives ``29 of 30 caught (3 others proved equivalent, 1 set aside)`` and
``16 of 20 caught (4 others proved equivalent)``, with 28 the one survivor
of the general draw and 90, 92, 99 and 102 in control.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (06dc167)
     - After
   * - acknowledge at the partition's ports
     - not checked
     - checked in all twelve runs by ``scripts/run_bench.sh`` and CI, on RTL
   * - sign-off's bench at the top, runs
     - 32.6 s
     - 40.2 s, beside a mutant run
   * - ``scripts/run_bench.sh``, with the monitor
     -
     - 12 pass, 34.1 s
   * - modulations run
     - 355 lookups, 117,204 cycles
     - 395 lookups, 128,150 cycles
   * - ``ready_hold`` taken through one more register
     - fails 1 of 12 runs
     - fails 12 of 12 runs
   * - partition draw, all (bar 26)
     - 25 of 30 (b02f8c8)
     - 25 of 30
   * - partition draw, control (bar 14)
     - 16 of 20 (b02f8c8)
     - 16 of 20
   * - top draw, all (bar 26)
     - 28 of 30 (29 of 30 on b02f8c8)
     - 29 of 30, 9 caught by ``tiny_cross``
   * - top draw, control (bar 14)
     - 16 of 20
     - 16 of 20

Not checked
-----------

* The monitor runs on the RTL only. It is not part of sign-off's bench, so
  neither the gate-level check nor the coverage and mutant checks include
  it, and it was not run on a netlist by hand.
* The partition's draw stays one short of its bar, and its pending row
  stays. Sign-off reads none of the project's proofs.
* ``make ci`` was not run whole. Its new step, ``scripts/run_bench.sh``, was
  run alone and adds a Verilator build and about 34 s of runs.
* Coverage and the gate-level check were not run on the new case.
* The earlier-TREADY variant was traced only on the sleep run of seed 8.
