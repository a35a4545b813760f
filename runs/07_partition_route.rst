Partition routed
================

The partition of commit 3666262 (placement, ``runs/03_lvt_and_unit_stages.rst``)
taken from its scan chains through the clock tree, global and detailed
routing at commit 05285a8, with the flow's merged mode
(``func`` with ``scan_en`` free) at SS and FF.

Global-route detours
--------------------

On the previous tree, the first global route read -245.2 ps at SS where the
placement estimate read +0.1 ps. The worst paths ran from a bank's read data
through one of the kit's half adders, whose SN output drove a two-load net
that the router had taken round a crowded stretch of M2::

   2  15.2  482.0  271.7 1285.4 v _168312_/SN (HAxp5_ASAP7_75t_L)
   1   1.2   30.8  142.6 1428.0 v _119270_/Y (OR3x1_ASAP7_75t_L)

The two pins are 25 um apart, and the net carried 15.2 fF. M2 held 38.6% of
its resources and M5 only 6%, with every adjustment at 0.25. The global route
now keeps more of M2 and M3 free (0.55 and 0.4, then 0.25 on M4 and 0.15 on M5
and M6), which pushes the long wires up. On the same tree the first route
then read -44.7 ps.

Repair rounds
-------------

The stage used to repair on the first route and then route afresh. Every
fresh route detoured other nets, so three such rounds read -72.9, -25.3 and
-41.6 ps and hold at FF moved between -8.5 and -28.6 ps. Repair is now
followed by ``global_route -start_incremental``, legalization and
``-end_incremental``, so only the nets that moved are routed again. Repair
itself stays outside that bracket, where incremental routing had once stopped
with GRT-0228. On the new tree:

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup SS (ps)
     - Hold, worst of SS and FF (ps)
   * - first route
     - -169.8
     - -30.4
   * - after round 1
     - -23.4
     - -5.1
   * - after round 2
     - 0.0
     - +9.5

Clock tree
----------

Two changes went into the tree stage. Setup is repaired with 25 ps of margin,
and the port registers that arrive more than 20 ps before their mean get
buffers on their own clock pins (``flow/clock_balance.tcl``). The port
registers are found as sign-off finds them, from the paths that start at the
data inputs or end at the outputs. Clock gates are left out, since a buffer
ahead of a gate delays its whole group::

   port registers, round 1: 345 registers, mean 684.5 ps, from 599.8 to 731.7 ps, 8 early
   port registers, round 2: 345 registers, mean 685.6 ps, from 658.7 to 731.7 ps, 2 early
   port registers, round 3: 345 registers, mean 685.7 ps, from 666.1 to 731.7 ps, 0 early
   port registers: 22 clock buffers added

The latest register still sits 46 ps after the mean, inside sign-off's 5% of
the period but outside the plan's 30 ps. After the tree::

   SS: setup WNS 23.9 ps, TNS 0.0 ps, hold WNS 10.3 ps
   FF: setup WNS 230.0 ps, TNS 0.0 ps, hold WNS 7.5 ps
   clock buffers 2727, hold buffers 7478

Plain gates instead of the adder map
------------------------------------

Since the weak HAxp5 and FAx1 cells drove the worst detours, and no larger
drive of either exists in the kit, the partition was also synthesized with
``ADDER_MAP=0`` and placed in a build folder of its own. It came out larger
and slower, so the adder map stays:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells after synthesis
     - Cells placed
     - Utilization
     - Setup WNS placed (ps)
   * - adder map (commit 3666262)
     - 92,001
     - 90,660
     - 47.9%
     - +13.7
   * - plain gates
     - 106,038
     - 107,663
     - 55.3%
     - -97.5

Detailed routing
----------------

The router followed the repaired global route on 11 threads. With the new
adjustments its first pass left 24,277 violations instead of 30,221, and it
converged in four passes::

   [INFO DRT-0199]   Number of violations = 24277.
   [INFO DRT-0199]   Number of violations = 3642.
   [INFO DRT-0199]   Number of violations = 2414.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 27:17:56, elapsed time = 02:39:19, memory = 31135.45 (MB), peak = 35204.21 (MB)

Most of what the third pass left was on M2 (651 end-of-line keep-out, 208
rechecks) and M1 (489 spacing, 126 shorts at pin access). Fill then stopped
the stage before it saved the route::

   [ERROR DPL-0050] No fillers found for RVTN.

The stage listed only LVT fillers, while the tap cells and the RTL's unit
clock gates are RVT. So the routed database of this run was lost. Fill now
lists the fillers and decaps of all three flavours (a trial on the
global-route database placed 128,114 of them), and the stage saves
``10_detail_route_unfilled.odb`` before fill.

The same route was started again on 13 threads. Its first three passes gave
the same counts, but the fourth left 35 violations instead of none, since
the router's result depends on its thread count. Its later passes left 9,
and it was still working on those when this record was written::

   [INFO DRT-0195] Start 3rd optimization iteration.  Number of violations = 35.
   [INFO DRT-0195] Start 4th guides tiles iteration.  Number of violations = 9.
   [INFO DRT-0195] Start 5th guides tiles iteration.  Number of violations = 9.

Two stubborn-tile passes later it reached 0 as well (4 h 11 min in all) and
saved the route and the fill. The route stage now runs at a pinned 11
threads, which reached 0 sooner.

.. image:: ifc_carrier_route.png
   :width: 450

The routed partition (fill cells grey, the three SRAMs on the south edge).

Routed timing
-------------

With the flow's own extraction (``flow/carrier/extract.tcl``, the kit's
``rcx_patterns.rules``) in ``func``::

   ROUTED SS: setup WNS -10.3 ps, TNS -24.5 ps, hold WNS -7.1 ps, hold TNS -8.9
   ROUTED FF: setup WNS 264.5 ps, TNS 0.0 ps, hold WNS -1.7 ps, hold TNS -1.7

   u_projection.u_mac.g_column[0].op_a_im[9]$_DFF_P_/D   -10.28 (VIOLATED)
   ingest_req_wdata[167]$_DFF_P_/D                        -10.00 (VIOLATED)
   u_projection.u_mac.g_column[0].op_a_im[6]$_DFF_P_/D    -4.22 (VIOLATED)
   reset_n$_DFF_P_/D (FF hold)                             -1.67 (VIOLATED)

So routing cost 10 ps of setup against the global route's estimate. The ECO
stage has started on this database. Its repair found 3 setup and 10 hold
endpoints, resized 3 cells and added 6 hold buffers, which leaves 30 nets to
route again; that route, the final views, the GDS and sign-off had not run
when this record was written.

Not checked
-----------

- The ECO stage's route, and the timing after it.
- Sign-off's own extraction and timing of the routed layout.
- The port registers' spread was read at the tree only, on placement
  parasitics.
