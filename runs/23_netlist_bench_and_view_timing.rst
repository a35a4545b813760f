Bench on the final netlists, and the views' hold on the port paths
=================================================================

Two items of the open list of :doc:`22_top_slew_margin`, on the final pair
of that record (partition of 700e9df, top of 41a4348). Neither changes a
layout. The banks have typical-only views, so the timing figures are
estimates.

Bench and sleep monitor on the final netlists
---------------------------------------------

The sleep monitor (``scripts/sleep_monitor.sv``) reads the acknowledge at
each partition copy's own ports. Sign-off's bench may not reach inside the
design, so it ran on the RTL only. ``scripts/run_bench.sh`` now takes
``BENCH_NETLISTS="PARTITION_NETLIST TOP_NETLIST"`` and builds the same
bench, with the same twelve runs and the monitor, on the two gate-level
netlists instead of the RTL: cell models that Yosys builds from the kit's
Liberty, the clock gates and SRAMs from ``sim/``, tap cells dropped, no
delays, the partition one module for its four copies. ``make
signoff-netlist-bench`` runs it on both final netlists.

On the final pair (build and runs 12 minutes 33 seconds, 4.8 GB)::

   test=workload            PASS  71372 ms
   test=idle                PASS   1559 ms
   test=one_carrier         PASS  56333 ms
   test=resets,seed=3,first_reset=together,verilatorrandreset2,verilatorseed3 PASS   7219 ms
   ...
   test=sleep,first_reset=together,verilatorrandreset2,verilatorseed8 PASS  18386 ms
   test=registers           PASS    270 ms
   12 passed, 0 failed

The six runs with ``+verilator+rand+reset+2`` start these netlists from
random states, so this is also the top's final netlist from a random start,
which sign-off's gate-level check covers from its own three random starts.

Bad input: a copy of the partition's netlist with ``pwr_sleep_ack`` cut from
its driver and tied high. The ``idle`` and ``sleep`` runs fail, and the
monitor names every carrier::

   ERROR cycle 70 carrier 0: TREADY high (residual 1, channel 0) in the second cycle of pwr_sleep_ack
   ERROR cycle 70 carrier 1: TREADY high (residual 1, channel 0) in the second cycle of pwr_sleep_ack

Hold on the port paths: views against flat
------------------------------------------

Timed on the partition's views, hold at SS on the top's port paths read
13.5 ps better on average than flat timing, and 14.1 ps on
``cc3_chn_tlast`` into ``u_carrier3/chn_tlast`` (96.6 ps on the views, 82.5
ps flat). Both sessions were run again for that one path with the full
clock paths (OpenSTA, func, SS, the final SPEFs; scratch scripts built from
``scripts/view_timing.tcl`` and ``scripts/flat_timing.tcl``).

The port budgets count from the register whose clock arrival is nearest the
mean (``at_mean_arrival`` of sign-off's SDC helper, a ``-reference_pin``),
and the minimum input delay of 0 is taken at that pin's early arrival. The
two sessions see different registers, so they pick different pins:

.. list-table::
   :header-rows: 1

   * - Session
     - Reference pin
     - Its early arrival (ps)
     - Data at the partition pin, from the port (ps)
     - Required (ps)
     - Slack (ps)
   * - views
     - ``u_classifier.queue_entry[9][72]`` (top)
     - 704.71
     - 67.83
     - 675.91 (partition clk pin 282.88, uncertainty 8, view's hold 385.03)
     - 96.63
   * - flat
     - ``u_carrier3/u_projection.u_mac.t_entry[385]`` (partition)
     - 688.56
     - 202.61 to the flop's D
     - 808.65 at ``chn_last_q``
     - 82.52

Taken from the flat session's reference, 688.56 ps, the views' figures give
688.56 + 67.83 - 675.91 = 80.5 ps against 82.5 ps flat. So the view's hold
margin at the pin agrees with the layout within 2 ps, and the 14 ps is the
choice of reference pin: a partition register on a deeper tree has a wider
early-to-late spread than a top register at the same mean. An integrator who
times the top on the views sees the same 14 ps on the input budgets. Flat,
the worst of these paths keeps 70.5 ps at SS (run record 22).

Balance chains of BUFx2 with short lockup paths, built and left out
-------------------------------------------------------------------

Idle power has under 0.01 points to spare on the top of 41a4348, and 0.93 mW
of the top's idle clock power sits in the BUFx4 of its balance chains. The
BUFx2 variant of run record 22 missed its ECO by 17.9 ps on one path: from
``scan_lockup_u_carrier3_7``, which opens on the falling edge, through a
400 um wire of 14 repeaters to ``cfg_prg_count_q[21]``, the first flop of
band 7. That path is timed at the core period in ``func`` as well as in the
flow's merged mode: the kit's scan flops put no condition on their SI checks,
so the case analysis on ``scan_en`` leaves them in. On 41a4348 it kept
1.6 ps in ``func`` at SS (OpenSTA on the final database).

The variant (0d59f8c, branch ``chains``) changed two stages:

- ``flow/top/scan_chains.tcl``: chains 1 to 7 start on the flop of band 0
  nearest carrier 3's latch (6.0 to 8.1 um away), and band 0 is cut seven
  flops longer, so every chain keeps its length (483 to 484 top flops) and
  the long wire to the band lies on a full period.
- ``flow/top/cts.tcl``: each chain buffer that drives one load is a BUFx2,
  as in run record 22. On its first build three of them took the wide-leaf
  cuts' buffers on their nets afterwards, one with four loads and 91.5 ps of
  slew at SS; it clocked ``lu_ready`` 160 ps after the register behind it,
  and the ECO's first pass ended 22.0 ps short on ``lu_ready`` into
  ``u_classifier.write_ready``. That build was stopped. Such a buffer now
  goes back to a BUFx4 after the cuts (3 of 372).

It ran through ``make THREADS=8 final-top`` in a second checkout from the
tree stage on, with the partition of 700e9df:

.. list-table::
   :header-rows: 1

   * - Stage
     - 41a4348
     - 0d59f8c
   * - tree: clock buffers, hold buffers
     - 1,573, 3,988
     - 1,653, 4,425
   * - global route, after the clock repair: setup SS, hold FF (ps)
     - -13.9, +1.2
     - -17.6, +6.9
   * - ECO, before: setup SS (ps)
     - -72.7
     - -92.7
   * - ECO, first pass routed and extracted: setup SS (ps)
     - -5.1, 184 routing violations
     - -8.1, 171 routing violations
   * - ECO, second pass after the fresh route: setup SS, hold SS, hold FF (ps)
     - 0.0, +6.5, +6.2
     - 0.0, +7.1, +6.0
   * - clock stage: clock pins over 62 ps at SS after its route
     - 3 (worst 72.1 ps)
     - 25 (worst 89.0 ps)
   * - clock timing pass: setup SS, hold SS, hold FF (ps)
     - 0.0, +6.2, +5.4
     - 0.0, +6.6, +1.8

``scripts/power_ratios.sh`` on the final pair (partition of 700e9df), at SS
with the typical-only SRAM views, so an estimate::

   full load      45.219 mW standard cells: partitions 42.036 mW, top 3.183 mW, 122.5 to 49494.6 ns
   one carrier    16.304 mW standard cells: partitions 13.382 mW, top 2.922 mW, 295.8 to 49667.9 ns
   idle            6.661 mW standard cells: partitions 3.831 mW, top 2.830 mW, 282.6 to 4050.6 ns
   idle 14.7% of full load (limit 15%)
   one carrier 36.1% of full load (limit 40%)

Idle is 14.73% against 14.995% on 41a4348, and the top's idle clock network
2.111 mW against 2.247 mW. On its final netlist the scan shift simulation
passes (9 chains, 7,552 cycles at 10 ns), the twelve bench runs pass with the
sleep monitor (``BENCH_NETLISTS``), and the zero-delay launch-on-capture
pattern agrees with the capture worked out from Liberty.

On the final database the lockup latches behind carrier 3 keep 371.4 to
545.4 ps into their first flops in ``func`` at SS (OpenSTA), against 1.6 ps
on chain 7 before. ``scripts/level_figures.tcl``: SLVT 1.2% (344 of 28,366
cells), the top's own flops 86.3% gated, the design 98.3%.

The whole sign-off run on it (``signoff run signoff/fortepiano_ifc.toml
--record -j 8``, 42 minutes) passed 27 checks, slack, electrical, ir, drc,
lvs, routing, gatesim, power and mutants among them, and failed clocks::

   FAIL  clocks       14 of 16 items passed, 445 s
         fail slew/func/TT: 77.836 ps (at most 60), u_classifier.queue_entry[10][63]$_DFF_P_/CLK; 9 of 4122 pins over
   SIGNOFF FAIL fortepiano_ifc (not signed off): 27 passed; failed: clocks; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Its levels item read "no run of its own has judged this GDS", because the
second checkout's ``make`` wrote the partition's GDS again (the GDS rule goes
by file dates, and the checkout's ``flow/gds.sh`` was newer). The bytes
differ in the GDS's dates only; the GDS that the partition's whole run
judged was put back from its hand-off copy (same SHA-256) before the top of
41a4348 was restored, and the figures this run wrote to ``runs/signoff.csv``
were not kept.

The clock stage (``flow/top/clock_eco.tcl``) puts the slow sinks of each net
behind one BUFx8 at their centre and routes once. Here it split 13 nets, and
after its route 25 pins stood over 62 ps at SS: the eight
``u_classifier.queue_entry[10][*]`` flops that stayed on
``clknet_3_2_0__16456_`` after three of its sinks were split off (64 to
82 ps, the net routed again), bank 0's clock pin with three flops behind
``clock_split_2`` (89.0 ps; the four sinks lie around that one buffer), and
others. A second round of the same stage on its own routed and extracted
result (a scratch copy of ``flow/top/clock_eco.tcl`` with new buffer names,
not in the flow) split 4 nets and left 6 pins over 62 ps at SS, worst
91.5 ps on bank 0's clock pin, whose split buffer lands at the same centre
as before for the pin and its three flops, and 71.5 and 73.3 ps on two clock
gates behind another split. A variant of that second round gave
each of the 25 slow pins a BUFx8 of its own at its cell's origin: 3 pins
stayed over 62 ps at SS, worst 77.2 ps, two of them flops of
``clknet_3_2_0__16456_`` that had not been slow before its wires were routed
again and one bank 0's clock pin (66.5 ps, the buffer at the macro's origin
and not at its pin); setup at SS read -46.6 ps and hold -34.7 ps before any
timing pass, and one port register stood 47.8 ps after its clock's mean.
That net's driver, and a buffer at a bank's clock pin itself, are the next
steps; neither was written here. The flow stays at
41a4348's tree and scan stages (9bbbe53), and the top of 41a4348 stays the
final one, with its 1.6 ps on the lockup path.

Delay-annotated launch-on-capture at the top
--------------------------------------------

``LOC_SDF=1 scripts/loc_capture.sh`` on the final pair of 41a4348 (partition
of 700e9df). The zero-delay run finished in 469 s as before. OpenSTA wrote
the SS delays (1,912,201 cell arcs, 970,222 wire delays), Icarus built the
model, and ``vvp`` started at 06:15 UTC with 5.5 GB. At 11:00 it had not
finished, and its log was still in the annotation's warnings (the kit's
Verilog models of the full adder have no CI path for the SDF's arcs, as on
the partition). So the top's pattern stays checked without delays only, and
the limit is the run time, not the memory.

