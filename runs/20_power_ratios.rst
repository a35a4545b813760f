Power ratios on the guards' pair
================================

``scripts/power_ratios.sh`` ran sign-off's power check for each load on the
partition of :doc:`20_partition_guards` and the top of
:doc:`20_top_on_guards_partition`, at SS without glitches, on 2 jobs beside
the top's sign-off run. The SRAM figures rest on typical-only views, so they
are estimates, and the ratios are taken over standard cells as before
(:doc:`power_reports`).

::

   full load      45.330 mW standard cells: partitions 42.036 mW, top 3.294 mW, 122.5 to 49494.6 ns
   one carrier    16.416 mW standard cells: partitions 13.382 mW, top 3.034 mW, 295.8 to 49667.9 ns
   idle            6.775 mW standard cells: partitions 3.831 mW, top 2.944 mW, 282.6 to 4050.6 ns
   idle 14.9% of full load (limit 15%)
   one carrier 36.2% of full load (limit 40%)
   PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - 6f30a9b and 3ef415b
     - this pair
   * - full load, standard cells
     - 47.80 mW
     - 45.33 mW
   * - idle
     - 9.80 mW, 20.5%
     - 6.78 mW, 14.9%
   * - one carrier
     - 19.30 mW, 40.4%
     - 16.42 mW, 36.2%
   * - idle leakage of the four copies
     -
     - 3.83 mW
   * - the top's clock network in idle
     - 2.26 mW
     - 2.22 mW

Both ratios are met, idle by 0.1 points. The gain is leakage: the ECO
stage's recovery left the partition at 67.4% RVT and the top at 72.7%, where
the layouts of 6f30a9b and 3ef415b were all LVT. The top's clock network is
still a third of idle (2.22 of 6.78 mW), so the clock rework of
:doc:`18_top_clock` is what would leave room for later changes.
