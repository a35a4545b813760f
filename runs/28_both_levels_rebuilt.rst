Both levels rebuilt from the committed files
============================================

The build folder of run record 27 was lost with its machine, so this run
rebuilds both levels from the committed files with ``make``, on the RTL of
51ecf05 and the flow of 131ffff, with nothing changed in the RTL or the flow.
This record covers the partition's layout and whole sign-off run, and the
top's build on that partition's views.

The partition
-------------

``make THREADS=8 final-carrier abstract-carrier`` from an empty build
folder. Synthesis gave 80,911 cells, as on run record 27, and global route
buffered 442 and 2 adder outputs in its two rounds and ended at setup 0.0 ps
at SS, as on run record 27. The detailed route did not repeat that run's
route exactly: 27,975, 3,949, 2,613, 70, 3, 2, 2 and 0 violations, in
1 h 47 min at 8 threads and a peak of 33.4 GB (run record 27: 28,012 at the
first iteration and seven iterations). So this is a layout of its own, and
run record 27's figures do not describe it.

The ECO again closed by flavour swaps alone, with no route. Before it, setup
was +4.2 ps at SS and hold -1.1 ps at FF. The port-clock step swapped 14
clock cells and took none back (port registers from 545.8 to 591.0 ps about
a register mean of 573.2 ps), and leakage recovery left RVT 65.5%, LVT
30.9% and SLVT 3.5%, with setup +6.3 ps at SS and hold +7.0 ps at FF. The
fresh load read -3.0 ps at SS and moved one full adder from RVT to LVT,
which gave +6.3 ps again. ``scripts/level_figures.tcl`` on the final
database: 53.9% utilization of the 33,298 um2 core at the outline goal,
93,956 standard cells, SLVT 3.5%, 13,524 of 13,652 flops behind clock
gates.

Its whole sign-off run, ``signoff run signoff/ifc_carrier.toml -j 8
--record`` in the project's checkout, 45 minutes beside the top's flow,
ended::

   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   SIGNOFF OPEN ifc_carrier (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check ran and passed in this run. Survivors 11, 13, 15, 28 and 29
of the full draw and 107, 109, 110 and 112 of the control draw are those of
run record 27.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Run record 27
     - This run
   * - setup at SS / hold at FF
     - +7.9 ps / +7.0 ps
     - +6.3 ps / +7.0 ps
   * - port skew (at most 47.05 ps)
     - 27.0 ps
     - 26.5 ps
   * - clock slew (at most 60 ps)
     - 54.9 ps
     - 54.9 ps
   * - ir (at most 0.8%)
     - 0.35%
     - 0.35%
   * - power at SS, workload
     - 27.75 mW
     - 27.76 mW
   * - wire length
     - 574,321 um
     - 574,347 um
   * - mutants
     - 25 of 30, 16 of 20 in control
     - 25 of 30, 16 of 20 in control

The four-state check passes on the synthesized netlists of both levels
(``scripts/four_state.sh``, 104 s).
The project's own checks on this layout: the scan shift passes on the
scan netlist (8 chains of 1,706 and 1,707 flops, 1,963 cycles,
``make scan-shift-carrier``); the launch-on-capture pattern passes on the
final netlist with SS delays from its SPEF (``make loc-carrier``, 4,888 s):
13,652 captured bits equal the zero-delay reference and the capture worked
out from Liberty, none unknown; the bench's twelve runs with the sleep
monitor pass without delays on the final netlist inside the top's
synthesized netlist of 131ffff (``BENCH_NETLISTS``, 369 s of runs at 3
jobs).

The top on these views
----------------------

``make THREADS=6 final-top`` (4 threads for the ECO and clock stages),
started once the partition's views were written, beside the partition's
sign-off run and checks. The top's synthesis gave 20,349 cells, as at
131ffff before.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Stage
     - Result
   * - floorplan
     - strip 24.840 um wide, die 286.200 x 561.600 um (160,731 um2, goal
       161,000 um2)
   * - placement
     - 47.9% of the core; ``make check-floorplan-top`` passes on it (12
       macros, 5,149 scan flops of 5,149, 64 clock gates)
   * - tree
     - port registers from 787.3 to 851.9 ps about a mean of 806.8 ps after
       60 delay buffers
   * - global route
     - no overflow; setup -32.5 ps at SS on the first route, -11.4 ps after
       one repair round, -20.8 ps after the clock-pin step (14 drivers
       resized, worst clock pin 61.5 ps)
   * - detailed route
     - 8,662, 1,019, 686, 27, 4, 3, 3 and 0 violations, 39 min at 6
       threads, peak 13.9 GB
   * - enable-copy clock
     - copies' clock from 490.2 to 572.2 ps; their D and SI setup from
       -17.1 to +55.9 ps at SS, the gates' enable +64.8 ps
   * - ECO, first pass
     - before: setup -35.3 ps and hold -23.2 ps at SS, hold -17.1 ps at FF;
       after recovery, flavour fixes and repair, routed clean: setup
       -13.0 ps at SS, hold +4.1 ps at SS and +1.4 ps at FF; the stage
       missed its target and went on to route every wire again
       (``flow/top/eco_reroute.tcl``), then its second pass

The ECO's whole-top route and second pass, the clock stages, the final
views and the GDS had not run when this record was written, so the top has
no final database on this partition: no whole sign-off run, floorplan and
scan check on a final top, flat timing, power ratios, bump file, scan
shift, launch-on-capture or netlist bench. The first pass reads -13.0 ps
at SS here; the top's build on run record 27's partition views read
-15.0 ps at the same point.
