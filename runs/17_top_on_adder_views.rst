Top on the views of the adder-polarity partition
================================================

With the partition rebuilt at 6f30a9b (:doc:`16_partition_adders`), the top
was built again from its floorplan with ``make final-top THREADS=6`` at
commit 3ef415b: the top's netlist from the same synthesis change (16,780
cells without buffers and ties, 17,235 before), the partition's new views,
the meshed bump pads of :doc:`15_bump_pads` and the flavour-only ECO. It took
1 h 05 min from floorplan to GDS, the detailed route 35 minutes at a peak of
14.1 GB. The banks have typical-only views, so the timing is an estimate.

.. image:: fortepiano_ifc_final.png
   :width: 200

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Note
   * - clock tree
     - -133.0
     - -0.9
     - -7.5
     - 1,682 clock buffers, 4,883 hold buffers
   * - global route, one repair round
     - -39.4
     - -3.0
     - +2.8
     - no overflow
   * - detailed route
     -
     -
     -
     - 3 violations left
   * - flavour ECO and final views
     - -63.0
     - -34.0
     - -21.3
     - 778 cells to SLVT, 1,198 to RVT, 277 hold endpoints left

Sign-off ran on part of the checks only (``--only placement, size,
structure, grid, parasitics, electrical, slack, corners, clocks,
constrained, sdc, routing, ir, levels, macros``), for lack of time; drc,
lvs, equiv, rtl, crossings, gatesim, power, bench, coverage and mutants
were not run on this layout. Of those run, placement, size (16,768 logic
cells), structure, grid, parasitics, macros, corners, constrained, sdc,
clocks and ir pass. The clocks now pass on this layout (port skew 41.4 ps
against 47 ps, clock slew 55.8 ps at TT against 60 ps), and the drop, fed at
the bump pads, is 1.54% against 1.6%::

   fail setup/func/SS: -0.062977 ns, u_classifier.gen_lane[1].u_power_divider.steps_left_q[0]$_SDFFE_PP0P_/QN to _29990_/ENA; 33 of 9447 endpoints miss
   fail hold/func/SS: -0.033955 ns, u_carrier2/mom_data[21] to mom_data_q[245]$_DFF_P_/D; 249 of 9445 endpoints miss
   fail hold/func/FF: -0.021322 ns, u_clock_ctrl.idle_count_q[0][3]$_SDFF_PP0_/QN to u_classifier.prep_carrier_q[0]$_DFF_P_/SI; 169 of 9445 endpoints miss
   fail slew/func/SS: 1 pins over; worst _26756_/A 0.3207 ns (at most 0.32)
   fail rules/Metal_Spacing/M4: 3 (banks 6 and 7)

The open items are the same kinds as before: hold on the partitions'
``mom_data`` outputs into the top's registers, which the flavour ECO cannot
mend, setup into the classifier's clock-gate enables, and spacing to the
banks' obstructions. The trial ECO with buffers (:doc:`15_top_eco`) shows
the way for hold and slew, but its edits must first find their objects by
query before the flow can run it on any build.
