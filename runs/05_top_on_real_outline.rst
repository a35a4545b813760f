Top placed on the partition's real outline
==========================================

The top at commit 4d8099c, with the partition's abstract from its placement
at commit 3666262 (262.7 x 138.2 um), through floorplan, power grid and
placement. SS in ``func``, ideal clocks.

Floorplan
---------

The floorplan script sizes the die from the abstract::

   floorplan: partition 262.656 x 138.240 um, top cells 2826 um2, banks 3000 um2
   floorplan: strip 19.440 um wide, die 290.736 x 570.240 um

.. image:: fortepiano_ifc_place.png
   :width: 300

So the top's own cells and the eight banks sit in a strip 19.4 um wide and
570 um tall, and every path that gathers from all four partitions crosses up
to about 450 um of it.

Timing
------

With the RTL of the previous session, the worst paths at global placement
with repair_design ran from the AXI register file at the north to the clock
controller (``carrier_enable`` to ``pwr_sleep_req``, -327 ps) and from the
classifier's queue decode along the strip to its job registers (-295 ps).
repair_timing did not recover them (three passes left -346 ps), because they
were wire, not gates. The RTL of commit 4d8099c registers the decisions first
and lets the long wires carry registered data only.

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS (ps)
     - TNS (ps)
   * - before
     - -263.7
     - -38,103
   * - registered grant and enable copy
     - -330.4
     - -24,968
   * - quotient from the registered sign
     - -149.5
     - -6,968
   * - busy flop
     - -136.9
     - -1,923
   * - A2 square in carry-save rows and a prefix adder
     - -92.3
     - -483

(global placement with repair_design, before repair_timing)

The full placement stage then repaired the last 32 endpoints::

   [INFO RSZ-0094] Found 32 endpoints with setup violations.
       final | 2 | 24 | 8 | 0 | 7 | +0.0% | 1.895 | -3760.0 | 0.0 | 0 | u_clock_ctrl.tvalid_q\[3\]$_SDFF_PN0_/SI

Read back from the saved database after the second repair_design and
legalization, the same placement gives -115.7 ps (TNS -585 ps) and +19.4 ps
of hold, so the repair's gain did not survive legalization.

Routing estimate
----------------

The stage's global-route estimate of the 19.4 um strip had not removed its
overflow after 20 extra iterations (about a minute each), and the run was
stopped. With the strip at 40% utilization instead of 53% (25.9 um wide, die
297.2 x 570.2 um), five iterations left 1,383 overflowing M2 edges and none on
M3 to M7, but setup after repair read -256 ps. Both runs are single
placements, so the difference in slack is not yet understood.

Figures
-------

``scripts/level_figures.tcl`` on the placed top, with the partition's own
figures::

   utilization 37.7% (cells 3128, taps 244, macros 3000 of 16911 um2 core)
   SLVT 28 of 20756 cells, 0.1% (limit 35%)
   flops of this level behind clock gates 3496 of 4072, 85.9%
   design flops behind clock gates 56700 of 57708, 98.3% (limit 90%)

The utilization counts the channels and the buffer column as core, so it is
lower than the strip's 53%.

Scan
----

The top's chains, stitched on this placement, run through the four
partitions (chains grouped by clock gate, commit 969eb34) and the top::

   scan chains: 4072 top flops, lengths 481 to 482 on clk, 32 lockup latches, scan wire estimate 22689 um

The gate-level shift simulation of both stitched netlists (Verilator, 29
minutes to build on one thread, 2 s to run) passes on all nine chains::

   scan shift: chain 0 length 7189 inverted 1 ok over 256 bits
   scan shift: chain 8 length 221 inverted 1 ok over 7224 bits
   scan shift: PASS, 9 chains over 7445 cycles of 10.0 ns

The simulation has no delays, so it shows connectivity, lengths and
inversion parity, not shift timing.

Open: the top's floorplan (strip width, or the banks moved off mid-height to
free the strip), its timing after legalization, and everything after
placement.
