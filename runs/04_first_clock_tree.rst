First clock tree and routing of the partition
=============================================

The placed partition of commit 3666262 (``runs/03_lvt_and_unit_stages.rst``)
taken through scan stitching, the clock tree, global routing and detailed
routing, at SS and FF in the flow's merged mode (``func`` with ``scan_en``
free, so that hold repair sees the shift paths).

Clock tree
----------

The first tree run found 6,353 endpoints failing setup, worst at the test
enable of the projection's unit gate::

   [INFO RSZ-0094] Found 6353 endpoints with setup violations.
          0* | ... | -360.362 | ... | 6353 | u_projection_gate.u_icg/SE

These were ``scan_en`` paths timed at the core period, which no sign-off
mode has: ``scan_en`` is held at 0 in ``func`` and judged at 10 ns in
``shift``. The merged mode now leaves its setup untimed. With that, the tree
left 28 setup endpoints (worst -103 ps at the bank gate's enable), and setup
repair closed them to +0.1 ps.

Clock arrival at the 13,409 flops, read from the tree before repair (SS,
placement parasitics):

.. list-table::
   :header-rows: 1

   * - Arrival (ps)
     - Flops
   * - 650 to 700
     - 549
   * - 700 to 750
     - 5,564
   * - 750 to 800
     - 7,267
   * - 800 to 825
     - 29

The flops on the free root net (most port registers) arrive at 690 to
720 ps, those behind gates at 750 to 800 ps, so the port registers spread by
about 90 ps, and the tree builder's latency balancing (236 delay buffers)
did not close the difference.

Hold repair then stopped on its first buffer::

   [ERROR ODB-1200] InsertBufferBeforeLoads: Load pin '_170858_/SN' is not
   connected to net '_047748_'.

``_170858_`` is an HAxp5 from the adder map. The kit's HAxp5 and FAx1 time
their SN output from their own CON output, so the resizer takes SN for a load
of the CON net. The CON nets are now marked dont_touch during hold repair.
The next run repaired hold but did not converge::

   [INFO RSZ-0046] Found 7157 endpoints with hold violations.
       final |  0 | 14209 | 0 | +6.0% | -108.598 | -34815.102 | cfg_prg_count_q[0]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

   SS: setup WNS 3.2 ps, TNS 0.0 ps, hold WNS -107.7 ps
   FF: setup WNS 216.9 ps, TNS 0.0 ps, hold WNS -85.0 ps
   clock buffers 2727, hold buffers 14209

Most of the failing endpoints were SI pins whose chain neighbour sat on
another gated branch, and port input registers whose clock arrives after the
mean of the port registers. The mark left in the saved database then stopped
the global-route stage's setup repair (ODB-0372), so it now covers hold
repair only.

Scan chains grouped by clock gate
---------------------------------

The chains now take each half-band's flops gate group by gate group. On the
same placement and the same tree settings, hold fails before repair at 2,185
endpoints instead of 7,157, for 60 mm of scan wire instead of 25. The worst
hold miss before repair (-165 ps at SS, a port input register) is unchanged,
since it comes from the spread of the port registers, not from the chains,
but repair now closes it::

   SS: setup WNS 0.1 ps, TNS 0.0 ps, hold WNS 9.3 ps
   FF: setup WNS 221.2 ps, TNS 0.0 ps, hold WNS 7.5 ps
   clock buffers 2727, hold buffers 7451

.. list-table::
   :header-rows: 1

   * - Chains
     - Hold endpoints before repair
     - Hold buffers
     - Hold WNS SS / FF (ps)
     - Scan wire (mm)
   * - by location only
     - 7,157
     - 14,209
     - -107.7 / -85.0
     - 25
   * - grouped by clock gate
     - 2,185
     - 7,451
     - +9.3 / +7.5
     - 60

Routing
-------

Global routing of the first tree's database (chains by location) had no
overflow (M2 36.7%, M3 25.8%, M4 22.6% of resources). At its parasitics
setup read -73.6 ps and hold -124.9 ps before the stage's own repair, which
was stopped after 12 minutes in hold repair once the grouped chains had
closed hold at the tree. Routing continues from the grouped chains' tree.

On the grouped chains' tree the stage's setup repair, run with incremental
global routing as usual, stopped on a router error::

   496* | 5 | 166 | 52 | 0 | 44 | +0.0% | -21.483 | ... | u_projection.u_mac.g_column\[1\]...
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (445, 96) usage=65535 limit=3300

A usage of 65535 at one gcell looks like a counter that went below zero in
the incremental update. Repair now works on the first route's parasitics
without incremental routing (setup closed to +0.2 ps, hold from -24.6 ps),
and the legalized result is routed afresh. The second route disagrees with
the first on the repaired paths::

   global route SS: setup WNS -95.8 ps, TNS -2218.7 ps, hold WNS -4.5 ps
   global route FF: setup WNS 231.7 ps, TNS 0.0 ps, hold WNS -24.9 ps

It has no overflow (M2 38.6%, M3 27.5%, M4 25.4%). So the stage is not
converged: the repair has to see the parasitics of the route it will keep,
which needs the incremental router to work or a second round of repair on
the fresh route.

Detailed routing
----------------

The first try stopped at once, since this OpenROAD refuses the layer
arguments (DRT-0509: ``-bottom_routing_layer is deprecated``); the router now
takes the layers from ``set_routing_layers``. On 14 threads the first pass
took 38 minutes and left 30,221 violations, most of them on M2::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0      0   1421      0    246      0    125      0     10
   Metal Spacing     2445      0    693      0   1471      0    541      0     73
   Recheck             15      0   4941      0   3045      0    661      0     78
   Short              703      1   2697     84    555     14    426     13     70
   eolKeepOut           0      0   7701      0    953      0    537      0     54
   Total wire length = 567616 um.

The global route used a flat adjustment of 0.25 on every layer, which left
M2 at 38.6% of its resources with every pin reached from it, so the router
meets most of its conflicts there. A higher adjustment on M2 and M3 for the
global route is the next change. The router was stopped in its second pass
to leave the machine to CI, so no routed figures, GDS or sign-off run of the
layout exist yet.

Power estimate
--------------

``scripts/power_ratios.sh`` on the placed partition (commit 3666262) and the
placed top (commit 4d8099c), with activity from the workload, one-carrier and
idle bench runs over 4,000 ns slices, at SS with placement parasitics and no
clock tree, so these are estimates::

   workload      107.834 mW standard cells, leakage  4.344 mW
   one_carrier    31.522 mW standard cells, leakage  4.883 mW
   idle            6.163 mW standard cells, leakage  5.063 mW
   idle 5.7% of full load (limit 15%)
   one carrier 29.2% of full load (limit 40%)

Each partition copy draws about 26.7 mW at full load and 1.3 mW with its
clock stopped, almost all of it LVT leakage. Against the RVT placements of
the previous session, idle rose from 1.7% to 5.7% of full load, the cost of
the LVT mapping.
