RTL freeze
==========

The RTL is frozen at commit 5f05e07, the last commit that changed ``rtl/``.
Both levels have been through scan, clock trees, routing, GDS and a whole
``signoff run`` on that RTL (:doc:`13_partition_rebuild`,
:doc:`14_top_on_new_views`), the project's own scripts have run on the final
databases, and coverage passes at both levels. From here on, an RTL change
needs a reason from a report, a review finding or a failing test, and the
commit that makes it names that reason.

What is still open at freeze is a matter of the flow and the layout: the
partition's last hold and slew pins, the top's setup and hold, its slew,
clock and drawing items, flat timing and the idle power ratio. The
partition's cell count, which had pointed at the design itself, was brought
under its limit by synthesis alone (:doc:`16_partition_adders`). Idle power
(19.9% of full load against 15%, :doc:`15_power_ratios`) is mostly leakage
of LVT cells, which the flow can trade for slack without an RTL change.

Outlines
--------

The outlines come from the floorplan stages, which size the partition's
core for 53% utilization from the first complete synthesis and give the top
a strip sized for its own cells and banks. They are the figures for the
outline goal (``die_area_um2``).

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Utilization
   * - ``ifc_carrier``
     - 262.656 x 138.240
     - 36,310
     - 260.496 x 133.920
     - 50.5% in the final database of 6f30a9b (cells, taps and SRAMs over the core)
   * - ``fortepiano_ifc``
     - 293.760 x 570.240
     - 167,514
     - 289.440 x 565.920
     - strip 45.9% at the floorplan of 16cc083 (the top's cells and banks over the strip east of the partitions)

The top is taller and wider than the plan's first estimate (about 217 x 395
um), because the partition's core came out 260 x 134 um instead of about 192
x 90 um, and the partitions stack in one column with 4.32 um channels.
