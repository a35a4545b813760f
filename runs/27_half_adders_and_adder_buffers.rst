Half adders on inverted inputs, adder buffers at global route
=============================================================

The partition of run record 26 failed sign-off on size (78,239 cells
without buffers and ties, against 78,000) and on port skew (the first flop
of scan chain 6 at 47.8 ps before the mean at SS, against 47.05 ps). The RTL
is that of 51ecf05 in both runs. This record covers the synthesis change
that takes the partition under the ceiling, the change to the flow's mode
for the scan inputs, the global-route step that the new netlist needed, and
the partition's layout and sign-off on them.

Synthesis
---------

The kit's flops drive QN only and its adder cells drive CON and SN, both
inverted. ``flow/adder_polarity.py`` already chose for each full adder
whether it takes true inputs (inverted outputs) or inverted inputs (true
outputs), so that a net between two such cells needs no inverter. A half
adder had no such choice: its carry a&b is not self-dual, so it kept true
inputs, and each half adder fed from a flop or from another adder needed an
inverter.

The full adder with its carry input tied to 1 is a half adder for inverted
inputs: fed with ~a and ~b it drives CON = a&b and SN = a^b, both true. The
polarity choice now covers half adders too, with a small cost for the
inverted mode, since the full adder is the larger cell. The tie becomes a
TIEHI cell beside each such adder (``repair_tie_fanout`` in the scan stage),
and the size check counts neither ties nor buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (partition, ``make synth-carrier``)
     - Run record 26 (dea884f)
     - f685d22
   * - Nets that need an inverter after annealing
     - 12,176
     - 4,338
   * - Cells
     - 83,928
     - 80,911
   * - INVx1
     - 12,805
     - 9,774
   * - FAx1 / HAxp5
     - 5,808 / 4,064
     - 7,564 / 2,308
   * - Liberty area (um2)
     - 11,246
     - 11,219
   * - Logic cells (sign-off's size check)
     - 78,239
     - 75,144

The 1,756 half adders that became full adders brought 1,756 TIEHI cells into
the placed design. The top's own netlist goes from the 20,606 cells of run
record 24's RTL to 20,349.

Scan inputs in the flow's mode
------------------------------

In run record 26 the ECO's port-clock step moved a leaf buffer above the
first flop of chain 6 to RVT, which took the flop's scan-in hold from
+2.0 ps to -0.2 ps at FF, and the step took the swap back, which left the flop
47.8 ps early. The flow's merged mode now sets the scan inputs' minimum
input delay to -25 ps, so the hold repair at the tree and at global route
leaves the scan-in paths 25 ps more than shift mode needs. Sign-off's modes
do not read this setting.

Global route
------------

The first layout on f685d22 (``make THREADS=8 final-carrier``) placed at
50.4% (setup -39.3 ps at SS on the placement estimate, against -20.8 ps in
run record 26), and the tree stage closed at +2.7 ps. Global route read
-126.6 ps, and its two repair rounds left -38.8 ps on
``u_projection.u_mac.g_column[0].im_sum[35]``: a chain of five full adders
whose CON and SN nets ran 22 to 24 um to their loads, with 160 to 250 ps of
slew at SS. The kit's full adder drives at x1 and times SN from its own CON,
and the resizer added no buffer on those nets. The run was stopped before
detailed routing.

A trial on the saved global route put a BUFx2 (SLVT) at the adder on every
adder output whose loads lay more than 4 um away and whose slack was under
20 ps: 312 buffers took setup from -38.8 to -5.0 ps before any other repair.
``flow/carrier/global_route.tcl`` now does this at the start of each repair
round. In the stage run again from the tree, round 1 buffered 442 adder
outputs and round 2 two more, and the stage ended at setup 0.0 ps and hold
+16.4 ps at SS, setup +195.1 ps and hold +10.0 ps at FF, with no overflow.

Layout
------

Detailed route: 28,012, 3,925, 2,620, 41, 2, 2 and 0 violations, 1 h 43 min
at 8 threads, a peak of 32.2 GB. The ECO closed by flavour swaps alone, with
no route. Before it, setup was +6.3 ps at SS and hold -1.1 ps at FF. The port-clock step
swapped 14 clock cells and took none back (port registers from -27.9 to
+18.1 ps of the register mean of 572.9 ps), and leakage recovery left RVT
65.6%, LVT 30.9% and SLVT 3.5% with setup +8.3 ps at SS and hold +7.0 ps at
FF. The fresh load read -2.8 ps at SS and moved one full adder from RVT to
LVT, which gave +7.9 ps. Final: setup +7.9 ps and hold +25.0 ps at SS, setup
+225.2 ps and hold +7.0 ps at FF. ``scripts/level_figures.tcl``: 53.9%
utilization of the 33,298 um2 core at the outline goal, 93,956 standard
cells, SLVT 3.5%, 13,524 of 13,652 flops behind clock gates.

Sign-off
--------

The whole run, ``signoff run signoff/ifc_carrier.toml -j 12 --record``, on
the layout of 131ffff (RTL of 51ecf05), ended SIGNOFF OPEN: 26 checks pass
and the mutant draw is open, as listed in ``signoff/pending``. It ran in a
second checkout of the same commit, beside which sign-off found no lock to
compare, so its lock check reads N/A; ``--only lock`` was run on its own in
the project's checkout (see the README).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Run record 26
     - This run
   * - size (logic cells, at most 78,000)
     - 78,239, fail
     - 75,144 (80,908 cells), pass
   * - clocks: port skew (at most 47.05 ps)
     - 47.8 ps, fail
     - 27.0 ps, pass
   * - clocks: clock slew at TT (at most 60 ps)
     - 59.0 ps
     - 54.9 ps
   * - slack
     - +3.4 ps SS, hold +7.8 ps FF
     - +7.9 ps SS, hold +7.0 ps FF (+25.0 ps at SS)
   * - ir
     - 0.48%
     - 0.35%
   * - power (SS, workload)
     - 27.24 mW
     - 27.75 mW
   * - mutants
     - 25 of 30, 15 of 20 in control
     - 25 of 30, 16 of 20 in control (100 and 108 caught)
   * - coverage
     - 100% lines, 99.9% branches
     - 100% lines, 99.9% branches

drc, lvs, routing (no router violation), equiv, rtl, gatesim, bench, design,
structure, crossings, electrical, parasitics, corners, sdc, exceptions,
constrained, grid, macros, placement, power and goals pass as well. Survivors 11, 13, 15, 28
and 29 of the full draw and 107, 109, 110 and 112 of the control draw are
those of run record 26.

The project's own checks on this layout: the scan shift passes on the final
netlist (8 chains of 1,706 and 1,707 flops, 1,963 cycles at 10 ns,
``scripts/scan_shift.sh``), and the four-state check passes on the
synthesized netlists of both levels (656 cycles, 19 control outputs and 780
gated clocks, none unknown; ``scripts/four_state.sh``). The bench's twelve
runs, with the sleep monitor, pass without delays on the partition's final
netlist inside the top's synthesized netlist of 131ffff (``BENCH_NETLISTS``
of ``scripts/run_bench.sh``; 356 s at 3 jobs); the top has no final netlist
on this partition yet. The launch-on-capture pattern passes on the final
netlist with SS delays from its SPEF (``scripts/loc_capture.sh``, 4,122 s):
13,652 captured bits equal the zero-delay reference and the capture worked
out from Liberty, none unknown.

The top on the views of run record 26
-------------------------------------

The top's build on the views of run record 26 (partition of 51ecf05 before
this change, top synthesized before it too) was carried to the end in the
main build folder: its clock stage rerouted 21 crossings at double width
and buffered 12 clock gates, its ECO's flavour pass left -0.7 ps at SS and
its second pass repaired and routed to setup 0.0 ps and hold +9.0 ps at SS,
setup +14.7 ps and hold +6.1 ps at FF. A sign-off run of the timing and
layout groups and the goals (``--only timing,layout,goals``) passed 14
checks, slack (setup 0.0 ps, hold +7.5 ps), clocks (port skew 33.7 ps, clock
slew 42.3 ps), electrical, ir (1.34% at the bumps of
``make bump-sources``), power and routing among them. The goals check failed
only because the bench, which gives one of its figures, was left out; the
die is 160,578 um2. Its bench, gate-level, drc, lvs and the rest were not
run, since that top is built on views that this record replaces.
