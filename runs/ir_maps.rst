IR maps
=======

These are the static drop maps of each rail at each level, as ``make
ir-maps`` draws them into ``build/ir/``, on the partition's layout of 700e9df
(run record :doc:`20_partition_guards`) and the top of 41a4348 (run record
:doc:`22_top_slew_margin`). Both rest on the SRAMs' typical-only
power, so they are estimates.

Each level ran sign-off's power and ir checks in a run of its own
(``signoff run signoff/LEVEL.toml --only power,ir --out build/ir/LEVEL``) on
the drop's window of the configurations, symbol 3 of the workload run
(37,154.4 to 49,494.6 ns), where all four projections run with ingest. The
check writes the voltage of every cell's supply pin for each net, and
``scripts/ir_map.py`` draws the worst drop in each pixel, from 0 (blue) to
the rail's own worst drop (red), with the worst node ringed in white. Grey is
where the rail has no cell pin (SRAMs, and the partitions at the top).

Partition
---------

Sign-off feeds the partition over its M6 straps of each rail:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Place
     - Limit
   * - VDD
     - 2.70 mV (0.43%)
     - ``delaybuf_263_clk`` at x 207.68, y 73.17 um
     - 0.8%
   * - VSS
     - 2.89 mV (0.46%)
     - ``delaybuf_265_clk`` at x 207.68, y 75.06 um
     - 0.8%

.. image:: ifc_carrier_ir_VDD.png
   :width: 420

.. image:: ifc_carrier_ir_VSS.png
   :width: 420

Top
---

The top is fed at its bump pads (``signoff/fortepiano_ifc.bumps.toml``,
1,122 points on VDD and 935 on VSS), and each partition copy counts with
the 27.21 mW of its own run:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Place
     - Limit
   * - VDD
     - 7.96 mV (1.26%)
     - ``u_carrier3`` at x 133.92, y 70.02 um
     - 1.6%
   * - VSS
     - 8.93 mV (1.42%)
     - result bank 3 (``u_result_banks.u_bank3.u_macro``) at x 279.38, y 301.58 um
     - 1.6%

.. image:: fortepiano_ifc_ir_VDD.png
   :width: 227

.. image:: fortepiano_ifc_ir_VSS.png
   :width: 227

Sign-off puts each partition's current into its M6 supply pins near the
partition's centre, so the worst VDD node of the top is a partition's
centre. The banks take their supply on M4 rails under thin M5 straps, and
bank 3 holds the worst VSS node.

Summed drop
-----------

The specification allows 3% per rail at 1.25 times full-load power, and the
drops of the two levels add. ``scripts/summed_drop.sh`` solves the partition
fed only at the top's V6 vias onto its M6 straps (1,269 on each rail for the
copy with the fewest, twice as many as on the grid of 3ef415b), with each
instance's power from the partition's sign-off run above and the
specification's SRAM figures. It then solves the top at its bumps, with
every copy drawing that total, and adds the worst of each at 1.25 times the
load::

   POWER partition cells 19.8752 mW
   POWER partition sram 7.3345 mW
   DROP partition VDD u_carrier0 2.824 mV at 27.2097 mW, 1269 feeds
   DROP partition VSS u_carrier0 2.948 mV at 27.2097 mW, 1269 feeds
   VDD at 1.25 times full load: partition 3.53 mV + top at the partition pins 0.55 mV = 4.08 mV, 0.65% of 0.630 V (limit 3.0%), top worst anywhere 6.06 mV
   VSS at 1.25 times full load: partition 3.69 mV + top at the partition pins 0.75 mV = 4.44 mV, 0.70% of 0.630 V (limit 3.0%), top worst anywhere 8.96 mV
   PASS

.. list-table::
   :header-rows: 1

   * - At 1.25 times full load
     - VDD (mV)
     - VSS (mV)
     - Budget
   * - partition, fed at the top's vias
     - 3.53
     - 3.69
     - 0.8% (5.0 mV)
   * - top at the partition pins
     - 0.55
     - 0.75
     - 1.6% (10.1 mV)
   * - sum
     - 4.08 (0.65%)
     - 4.44 (0.70%)
     - 3% (18.9 mV)

The script's top figure at the partition pins (0.55 mV on VDD) lies far
below sign-off's worst VDD node at the top (7.96 mV, at a partition's
centre). The two feed a partition's current into the top's grid in
different ways, and the difference was not traced here.

Not checked
-----------

- Current density is not judged. ASAP7 gives no limit.
