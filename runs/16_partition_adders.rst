Partition cells: adder polarity
===============================

The partition synthesized to 92,036 cells, 86,480 with buffers and ties
aside, against sign-off's size limit of 1.5 times the planned 52,000
(78,000). A count of the inverters in the synthesized netlist showed where
they came from::

   7383 INV behind DFFHQNx1.QN
   4860 INV behind FAx1.SN        4697 INV behind FAx1.CON
   2293 INV behind HAxp5.CON      2263 INV behind HAxp5.SN

The kit's full adder (FAx1) and half adder (HAxp5) drive only inverted
outputs, and the kit's adder map puts an inverter behind each output. ABC
cannot fold those inverters away where the next cell is again an adder, a
flop or a port, because it sees those cells as boundaries. The full adder
is self-dual, so fed with inverted inputs it drives the true sum and carry.
``flow/adder_polarity.py`` reads the design after ``extract_fa`` as JSON
and chooses, for each full adder, true inputs with inverted outputs or
inverted inputs with true outputs, whichever leaves fewer nets that need an
inverter between two such boundary cells. ``flow/adders.v`` maps both kinds.
Half adders keep true inputs, since their carry is not self-dual::

   adder_polarity: 5780 full and 10121 half adders, 2510 full adders take inverted inputs
   adder_polarity: nets needing an inverter 18127 before, 12721 after (4 sweeps)

A first version also left the half adders to ABC, whose gates take either
polarity. It gave fewer inverters, but the ingest sums came back as ripple
carries 33 cells deep instead of 22 (``AOI22``/``OAI22`` in turn), and the
placed partition missed setup by 90.4 ps, against +0.7 ps before. That run
was stopped after its tree stage and the half adders mapped again.

.. list-table::
   :header-rows: 1

   * - Adder mapping
     - Cells
     - Without buffers and ties
     - Inverters
     - Placed setup at SS (ps)
   * - kit's map (layout of 6538b76)
     - 92,036
     - 86,480
     - 22,371
     - +0.7
   * - no adder cells (``ADDER_MAP=0``)
     - 105,099
     - 97,838
     - 9,275
     - not placed
   * - full-adder polarity, half adders to ABC
     - 83,859
     - 77,605
     - 8,855
     - -90.4
   * - full-adder polarity, kit's half adder (82a1130 and later)
     - 82,279
     - 76,721
     - 13,092
     - -6.0

The top synthesizes to 16,780 cells without buffers and ties, against
17,235 before.

Repeatability
-------------

Synthesis of the same sources does not give exactly the same netlist in
every build folder. The design ahead of ABC is nearly the same (the
polarity pass counted the same adders and at most one net more), but ABC's
result moves by a few hundred cells: the variant with half adders left to ABC gave 77,271, 77,605
and 77,646 cells in three folders, and the chosen variant gave 76,917 in a
scratch folder and 76,721 in ``build/``. The count that sign-off judges is
that of ``build/ifc_carrier/1_synth.v``, 1,279 cells under the limit. The
cause was not found.

Layout and sign-off
-------------------

The partition was then built again from synthesis at commit 6f30a9b with
``make final-carrier abstract-carrier THREADS=8`` (15:21 to 18:00, the
detailed route on its pinned 8 threads) and signed off with ``signoff run
signoff/ifc_carrier.toml -j 8 --record`` (35 minutes). No later commit
touches the partition's inputs.

.. image:: ifc_carrier_final.png
   :width: 300

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Note
   * - synthesis
     -
     -
     -
     - 82,279 instances, 76,721 without buffers and ties
   * - placement
     - -6.0
     -
     -
     - utilization 46.8%, no overflow
   * - clock tree
     - +3.1
     - +9.7
     - +4.0
     - 2,739 clock buffers, 8,475 hold buffers
   * - global route, two repair rounds
     - -3.1
     - +10.1
     - +9.9
     - no overflow
   * - detailed route
     -
     -
     -
     - 24,480, 3,557, 2,458, 52, 4, 4, 0 violations in 1 h 43 min, peak 32.5 GB
   * - ECO and final views
     - +5.1
     - +9.5
     - +1.8
     - 7 slew drivers to SLVT, 83 cells to RVT, 3 hold endpoints left
   * - sign-off
     - +5.1
     -
     - -2.4
     - 24 checks pass, slack and electrical open

The whole run passes size (76,718 logic cells against 78,000), structure,
design, grid, crossings, parasitics, corners, equiv, macros, lvs, bench,
exceptions, clocks (port skew 30.7 ps against 47 ps, clock slew 55.1 ps at
TT against 60 ps), constrained, sdc, routing, coverage, gatesim, drc, power
(27.0 mW at SS), ir (0.59% against 0.8%), mutants (26 of 30, 16 of 20 in
control) and rtl. Two checks fail, each on a few pins::

   fail hold/func/FF: -0.002395 ns (at least 0), rst_n to reset_n$_DFF_P_/D; 1 of 27391 endpoints miss
   fail slew/func/SS: 5 pins over; worst u_projection.u_mac.g_scale[0].g_owner.sum[4]$_DFF_P_/SI 0.3461 ns (at most 0.32)

The hold path runs from ``rst_n`` through its input buffer and a wire buffer,
both RVT already, so the flavour-only ECO had nothing left to slow it. The
slew pins sit on long nets that it did not mend. Both need an ECO that adds
or resizes cells and routes the changed nets again, as the trial on the top
does (:doc:`15_top_eco`). Setup is 5.1 ps against 13.3 ps on the layout of
6538b76, and hold at FF 1.8 ps in the flow's own reading. The scan shift
simulation passes on the final netlist (8 chains of 1,675 to 1,676 flops, 1,932
cycles), and the final database holds 1.2% SLVT, 50.5% utilization and
13,300 of 13,405 flops behind clock gates (``scripts/level_figures.tcl``).
