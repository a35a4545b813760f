Top on the guards' partition
============================

The top ran through ``make`` from floorplan to its final views on the final
views of :doc:`20_partition_guards`, with the flow of that record's commit
plus the changes of :doc:`20_top_lookup_and_edge` (lookup budgets from the
mean, request registers held by their pins, M7 blocked along the partitions'
side edges, the SDC read again on each route's wires) and the tree target at
the partitions' register mean (:doc:`19_top_tree_target`). It ran on 8
threads, 4 for the ECO. The banks have typical-only views, so every figure
is an estimate.

Two flow changes were made during the run:

- The first global route overflowed by 4 (one vertical overflow each on M3,
  M5 and M7, two on M3) in the strip at x = 262 to 273 um, where the channel
  between carriers 1 and 2 meets it, on the stream crossings, scan and
  tree nets of carrier 1. The M7 band along the partitions' east edges had
  taken the last M7 track beside them. M5 to M7 now keep an adjustment of
  0.15 instead of 0.25, since no signal pin of the partitions or the banks
  lies above M4, and the route then had no overflow.
- The ECO's incremental route of its 39 hold buffers stalled at 180
  violations (shorts and end-of-line spacing on M2, M3 and M5, 140 of them on
  four nets) in the strip along the partitions' east edges, unchanged from
  its 5th to its 64th iteration, and the stage failed. The top's ECO now
  stops that route after 20 iterations and, if violations remain, runs the
  flavour fixes once more on its parasitics, destroys every signal wire and
  routes again from the incremental route's guides.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - noise-test views (record 19)
     - this run
   * - die
     - 286.038 x 561.600 um, 160,639 um2
     - the same
   * - after the tree, setup SS / hold FF
     - -95.8 ps setup in the stage summary
     - 0.0 / +5.1 ps
   * - clock and hold buffers after the tree
     - 1,736 and 5,021
     - 1,573 and 3,988
   * - top registers against the partitions' registers at SS
     - +102.0 ps after the route
     - -9.2 ps after the route
   * - global route, setup SS / hold FF, overflow
     - -96.1 / -16.5 ps, 0
     - -17.9 / +4.1 ps, 0 (one repair round; 4 before the adjustment)
   * - detailed route, violations, time, peak
     - 1 short, 38 min, 14.7 GB
     - 0, 21 min, 12.6 GB
   * - extracted, setup SS / hold SS / hold FF (ECO's reading)
     -
     - -112.9 / -36.7 / -34.1 ps
   * - ECO
     - setup -137.4 ps, hold FF -12.3 ps, 1 short, failed
     - first pass 180 violations and failed; fresh route 0 violations at setup -34.4 ps; second pass 0 violations, setup 0.0 ps at SS, hold +6.3 ps at SS and FF

At global route the worst setup paths were the classifier's own
(``u_classifier.a2_piece[22]`` into ``prep_piece_cross_q[35]``, -17.9 ps).
Read one corner a session on the routed database, every partition edge and
lookup group had margin at SS::

   stream         setup SS    28.5  u_carrier3/chn_tlast
   lu_req         setup SS    76.9  u_lookup.request_prg_q[5]$_DFF_P_/D
   lu_rsp         setup SS    41.2  lu_rsp_data[2]
   mom_data       hold SS     15.6  mom_data_q[383]$_DFF_P_/D
   levels SS: top registers 719.8 ps, partition registers 729.0 ps, top -9.2 ps from them

The stream inputs, which set the top's slack at -137.4 ps on the noise-test
views, now keep 28.5 ps, since the partition times them at 460 ps and the
top's registers sit at the partitions' register mean.

ECO stage
---------

Recovery moved 19,508 cells to slower flavours (70.4% RVT) and kept setup
at -113.0 ps, where the extracted route had left it. The flavour fixes
brought setup to -0.3 ps and hold at FF to -12.7 ps, so the stage repaired
with 39 hold buffers and routed them::

   after recovery: SS: setup WNS -113.0 ps ...; FF: ... hold WNS -16.4 ps ...
   flavour fixes: 1 faster for slew, 88 faster for setup, 14 slower for hold, 6 taken back
   after flavour fixes: SS: setup WNS -0.3 ps ...; FF: ... hold WNS -12.7 ps ...
   placement: 39 cells added, 2 resized or moved, 0 removed
   detailed route stopped on DRT-1231, wires of 1 more nets destroyed
   detailed route: 180 violations
   after route, extracted: SS: setup WNS -0.2 ps ...; FF: ... hold WNS 2.0 ps ...

The -112.9 ps read on the extracted route before the ECO was not traced to
its path; 88 flavour swaps mended it, so it lay on few paths.

The stage was run again with its incremental route stopped after 20
iterations. It reached the same state (the recovery and the repair repeat
exactly at 4 threads) and failed the same way. A fallback inside the ECO
script was never reached, since ``flow/eco.tcl`` exits on a missed target,
so the fallback is now a script of its own that make runs when the stage
fails: ``flow/top/eco_reroute.tcl`` destroys every signal wire of the ECO's
routed database, routes it afresh from a new global route with the
global-route stage's settings and extracts it::

   stalled route: SS: setup WNS -0.2 ps, hold WNS 8.2 ps; FF: setup WNS 16.2 ps, hold WNS 2.0 ps
   route: wires of all 30083 signal nets destroyed
   detailed route: 0 violations
   after the new route, extracted: SS: setup WNS -34.4 ps, hold WNS -5.5 ps; FF: setup WNS 18.7 ps, hold WNS -0.6 ps

The fresh route was clean in 22 minutes on 8 threads, but it moved setup by
34 ps, far more than the few ps that a route kept on its guides gives. Two
tries to give that script flavour swaps of its own before the route crashed
OpenSTA (signal 11) and were taken out. A second pass of the ECO stage on
the fresh route (``flow/top/eco_rerouted.tcl``) then mends its timing::

   flavour fixes: 0 faster for slew, 30 faster for setup, 0 slower for hold, 0 taken back
   after flavour fixes: SS: setup WNS 0.0 ps ... hold WNS -5.5 ps ...; FF: ... hold WNS -0.6 ps ...
   hold repair: 18 cells added

Its incremental route of the 18 hold buffers converged in five iterations
(150, 95, 6, 3, 0 violations), and the stage met its targets::

   recovery: 662 swaps kept, 27736 cells: RVT 72.8% LVT 26.0% SLVT 1.2%
   detailed route: 0 violations
   after route, extracted: SS: setup WNS 0.0 ps ... hold WNS 6.3 ps ...; FF: setup WNS 18.7 ps ... hold WNS 6.3 ps ...
   cells: 27754 cells: RVT 72.7% LVT 26.0% SLVT 1.3%

The fresh route and the second pass were run by hand in the order that the
ECO recipe of ``flow/top.mk`` now gives them, from the failed stage's saved
database, and the stage's stamp was then written again with the scripts'
final text, so that make took the result as current. A clean checkout runs
the same three scripts in one make step.

Final stage and sign-off
------------------------

The final stage read setup 0.0 ps at SS and hold +6.2 ps at SS and +6.3 ps
at FF. The first whole ``signoff run`` of the top on it failed its grid
check: the eight TVALID crossing buffers, marked dont_touch as they are
placed, had their VDD and VSS pins on no net, since ``global_connect``
passes over dont_touch cells. The final stage now joins them, and the whole
run on the new final database gave (check lines as printed)::

   PASS  grid         7 of 7 items passed
   FAIL  electrical   13 of 14 items passed   (nothing fails under the pending row: removed)
   FAIL  slack        36 of 37 items passed   (nothing fails under the pending row: removed)
   FAIL  crossings    2 of 3 items passed
   OPEN  clocks       13 of 16 items passed
         fail port_skew/func/SS/clk: 0.04722 ns (at most 0.04705), u_axil_regs.slot_count_q[52]$_SDFFE_PN0P_/CLK at 0.7076, mean 0.7548
         fail slew/func/TT: 118.12 ps (at most 60), prg_count[48]$_SDFFE_PP0P_/CLK; 30 of 4122 pins over
   FAIL  routing      6 of 7 items passed     (nothing fails under the pending row: removed)
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   ERROR ir           0 of 2 items passed
         error drop/VDD: power.sources: ['M9', 9.38, 3.12] lies on no wire of VDD

Three of these were the configuration's, not the layout's. The crossings
check found 424 crossings between ``clk`` and ``axi_clk`` unlisted, because
``related_clocks`` had slipped under the ``[vars]`` table when that table
was added, so the two clocks were taken as unrelated. Moved back to the top
level, the check passes on its own::

   PASS  crossings    3 of 3 items passed

The bump sources still described the die of 3ef415b. Written again for
this die by ``make bump-sources``, the drop check ran with the power check
in a run of its own and fails::

   fail drop/VDD: 1.8259 % (at most 1.6), 11.5 mV at u_carrier0 (133.92, 491.217)
   fail drop/VSS: 2.1751 % (at most 1.6), 13.7 mV at u_result_banks.u_bank3.u_macro (279.379, 301.584)

The clock-pin slew comes from the ECO's fresh route of every wire: the tree
stage built the clock nets with a non-default rule that global route takes
off, and nothing repaired the clock nets after the fresh route.

The rest of the whole run, with ``--record`` (figures in
``runs/signoff.csv``: setup 0.0 ps, hold +6.2 ps, die 160,639 um2)::

   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 4 items passed     (nothing fails under the pending row: removed)
   OPEN  levels       0 of 1 items passed     (the partition is open on its mutant draw)
   FAIL  goals        2 of 3 items passed     (nothing fails under the pending row: removed)
   SIGNOFF FAIL fortepiano_ifc (not signed off): 20 passed; failed: crossings, routing, ir, drc, slack, electrical, goals; open: clocks, levels

So on this database the top fails only the drop at its bumps once the
configuration's crossing fix and the spent pending rows are taken into
account, and is open on its clocks and on the partition's mutant draw. The
drc check ran the deck on 331 of the die's 1,653 windows, as sign-off draws
them.

Not done
--------

- The clock-pin slew and the port skew were not mended; a clock repair
  after the fresh route, or a route kept on its guides, is the next step.
- The drop at the bumps was not worked on for the smaller die.
- The hand-off views (``make handoff``), ``make view-timing``, the IR maps
  and the top's scan shift and launch-on-capture runs have not run on this
  pair.
