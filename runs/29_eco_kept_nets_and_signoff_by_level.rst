ECO delay buffers behind kept nets, and sign-off by level
=========================================================

Flow of 6111608 on the RTL of 51ecf05. The ECO's delay buffers for the hold
endpoints that repair leaves now go before the last load pin on the
endpoint's worst hold path whose net and cell are not kept
(``flow/hold_buffers.tcl``). A last pass keeps its result when it misses a
timing or routing target and lists the miss (``flow/misses.tcl``), the
top's second ECO pass and clock flavour pass run only on a routed database
of the pass before, and ``make signoff`` signs off the partition once its
own layout is done and ends with the misses and both levels' exit status
(``flow/signoff.mk``). This record covers the test of the pin choice, a
probe of it on the top's placement, CI, the partition rebuilt from an empty
build folder with its whole sign-off run, and the top's build on those
views.

The pin choice
--------------

``make test-hold-buffers`` (``tests/flow/hold_buffers.tcl``) on the
partition's global placement: the worst FF hold path to
``pwr_sleep_ack$_SDFF_PN0_/D`` with two logic cells ahead of the register;
the inverter ``_139256_`` that drives D is marked dont_touch with its
output net.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Result
   * - ``insert_buffer`` before the kept D pin
     - refused with RSZ-3017, no cell left behind
   * - ``hold_delay_buffers`` with the margin 25 ps above the slack
     - 3 buffers before ``_139255_/C``, the input of the cell ahead of the
       kept one; hold from 18.9 to 45.1 ps at FF; kept net and cell
       unchanged
   * - a register whose D net is not kept (``res_data_q[54]``)
     - buffered at its own D pin
   * - the same test with the endpoint as the only pin choice
     - fails on four of its checks (0 buffers, slack unchanged)

The test runs in ``make ci-flow`` and so in CI.

A probe of the pin choice on the top's placement of this build (database
``3_place.odb``, estimated parasitics; a script outside the repository that
calls ``hold_delay_buffers`` on the D pins of the tap registers with the
margin 10 ps above each one's slack): the four ``res_last_q`` registers sit
on their kept stream crossings, and the buffers went before the port
buffers' inputs (``input681/A``, ``input881/A``, ``input1081/A`` and
``input1281/A``) with no refusal; the eight ``res_take_q`` and
``snapshot_load_q`` registers were buffered at their own D pins; 15
buffers in all. The probe did not match the wake registers by name, so
they were not probed. Hold slack before the tree means little, so the probe
shows the choice of pin only.

CI
--

``.ci/run`` from a fresh clone of 6111608 with an empty HOME and 4 cores,
beside the partition's detailed route: passed in 50 minutes (3,015 s).

The partition
-------------

``make final-carrier abstract-carrier`` from an empty build folder, at the
Makefile's thread counts (8, the route pinned at 8, the ECO at 4).
Synthesis 80,911 cells; global route buffered 442 and 2 adder outputs and
ended at 0.0 ps at SS, as on run record 28. The detailed route again did not
repeat the earlier one: 27,910, 3,859, 2,673, 62, 2, 2 and 0 violations,
1 h 44 min, peak 32.9 GB (run record 28: 27,975, 3,949, 2,613, 70, 3, 2, 2
and 0). So this is a new layout once more.

The ECO closed by flavour swaps alone: before it setup +3.2 ps at SS and
hold -2.4 ps at FF; 14 clock cells swapped in the port-clock step (port
registers from 546.7 to 592.4 ps about a mean of 573.1 ps); leakage
recovery left RVT 65.6%, LVT 30.8%, SLVT 3.5%, setup +6.3 ps at SS, hold
+6.3 ps at FF. The fresh load read -7.5 ps at SS and moved two full adders
and a half adder from RVT to LVT, which gave +6.3 ps. No stage listed a
miss.

Its whole sign-off run, ``signoff run signoff/ifc_carrier.toml -j 8
--out build/signoff/ifc_carrier --record`` (the command of ``make
signoff-carrier`` with ``--record``), 40 minutes beside the top's flow,
ended::

   OPEN  mutants      1 of 2 items passed, 1924 s
   SIGNOFF OPEN ifc_carrier (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

with exit status 0. Lock passed. The draw catches 25 of 30 against 26 and
16 of 20 in control, with the survivors of run record 28.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Run record 28
     - This run
   * - setup at SS / hold
     - +6.3 ps / +7.0 ps
     - +6.3 ps / +6.3 ps
   * - port skew at SS (at most 47.05 ps)
     - 26.5 ps
     - 25.6 ps
   * - clock slew at TT (at most 60 ps)
     - 54.9 ps
     - 54.9 ps
   * - ir (at most 0.8%)
     - 0.35%
     - 0.35%
   * - power at SS, workload
     - 27.76 mW
     - 27.76 mW
   * - wire length
     - 574,347 um
     - 574,311 um

``runs/signoff.csv`` holds this run's figures.

The top on these views
----------------------

``make final-top`` (6 threads, 4 for the ECO and clock stages), started
once the partition's views were written. See the table below for the stages
that had run when this record was last changed.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Stage
     - Result
   * - synthesis, floorplan
     - 20,349 cells; die 286.200 x 561.600 um, strip 24.840 um
   * - placement
     - setup -1.6 ps at SS on estimates
   * - tree
     - 171 port registers from 766.1 to 822.6 ps about a mean of 785.8 ps
       after 118 clock buffers
   * - global route
     - no overflow; setup -5.6 ps at SS after one repair round; 14 clock
       pins over 60 ps at SS before the clock-pin step, none after 6
       drivers were resized (worst 58.0 ps)
   * - detailed route
     - 8,040, 1,048, 607, 22, 1, 1 and 0 violations, 25 min at 6 threads,
       peak 13.8 GB
   * - enable-copy clock
     - copies' clock from 455.0 to 587.1 ps; their D and SI setup from
       -62.5 to +55.4 ps at SS, the gates' enable +71.5 ps; routed clean
   * - ECO, first pass
     - before: setup -57.7 ps at SS, hold -28.6 ps at SS and -24.0 ps at
       FF; after recovery and flavour fixes setup -11.3 ps at SS; hold
       repair added 20 cells and stopped on RSZ-3009, and 34 delay buffers
       followed. The first endpoint was ``res_last_q[2]$_DFF_P_/D`` on its
       stream crossing, buffered before ``input1081/A``, its port buffer,
       to +24.7 ps at SS. Routed clean (330, 2 and 0 violations); extracted:
       setup -18.5 ps at SS, hold +5.5 ps at SS and +5.9 ps at FF. The
       pass missed its setup target, so make went on to route every signal
       wire again (``flow/top/eco_reroute.tcl``) on the pass's routed
       database
   * - whole-top route
     - 32,587 signal nets routed again around 2,097 clock nets: 8,763, 903,
       490, 20, 2, 1, 1 and 0 violations; extracted: setup -8.1 ps at SS,
       hold +5.6 ps at SS and +5.0 ps at FF
   * - ECO, second pass
     - 798 recovery swaps kept, 2 flavour swaps for setup, 5 hold cells, no
       delay buffers; routed clean; extracted: setup -8.1 ps at SS (TNS
       -12.9 ps), hold +6.5 ps at SS and +5.7 ps at FF. As the last pass it
       kept its result and listed the miss in
       ``reports/misses/8_eco.txt`` ("ECO missed its targets: setup -8.1 ps
       at SS"), and make went on to the clock ECO

The clock stages, final views, GDS, the top's sign-off run and the own
checks on the final databases had not ended when this record was last
changed, so ``make signoff`` has not run to its end on this flow. The
worst setup path of the second pass was not read. The first pass reads
-18.5 ps at SS here, against -13.0 ps at the same point of run record 28.
All top figures are estimates, since the banks have typical-only views.
