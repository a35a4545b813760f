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
