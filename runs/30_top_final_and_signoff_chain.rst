The top's final layout on 51ecf05, and make signoff's own checks
================================================================

Flow of 6111608 on the RTL of 51ecf05. The build of run record 29, which
make started from an empty build folder at 6111608, was carried on by
``make -j2 signoff SIGNOFF_CORES=8`` at 1df76d8, whose later commits change
only the README, run records, ``runs/signoff.csv`` and the pending list.
Every stage's content stamp still matched its inputs, so make redid no
finished stage of either level: it ran the partition's sign-off run again
and took the top on from its clock stage, whose database the earlier run
had not written, through its final views, GDS and sign-off run, the
floorplan and scan check, the level figures and the power ratios. The power
ratios failed (idle 15.4% of full load against 15%), and make stopped there,
since a failed own check failed its recipe and the checks after it waited
on it. 966773d mends that; the later own checks were run by the same
command lines outside make, on the same final databases.

This is the first top layout on the RTL of 51ecf05 that ran to its final
views, so the mends of run records 24 to 26 are in a finished top. All top
timing and power figures are estimates, since the banks have typical-only
views.

The partition
-------------

``signoff run signoff/ifc_carrier.toml -j 8`` on the layout of run record
29, beside the top's clock stage, 45 minutes::

   SIGNOFF OPEN ifc_carrier (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

with exit status 0. Its figures are those of run record 29: setup +6.3 ps
at SS, hold +6.3 ps, 27.757 mW, 80,908 cells. The mutant draw catches 25 of
30 against 26, with the survivors of run record 29.

The top's clock stages and final views
--------------------------------------

4 threads for the clock stages, 6 for the final views, as the Makefile sets
them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - clock ECO, round 1 (44 min)
     - start: setup -8.1 ps at SS, hold +5.7 ps at FF; 3 clock pins over
       62 ps at SS (worst 88.1 ps), port registers -31.2 to +61.0 ps about
       their clock's mean. 13 gate buffers, 3 nets split, 18 stream
       crossings routed again at wide spacing; routed clean; extracted:
       setup -4.7 ps at SS, hold -16.5 ps at FF, worst clock pin 61.0 ps,
       port registers -59.4 to +28.9 ps, worst crossing load slew 296.1 ps
   * - clock ECO, round 2 (37 min)
     - 6 delay buffers before early tap registers; routed clean; port
       registers -41.1 to +28.9 ps; setup -4.7 ps at SS, hold -16.5 ps at
       FF
   * - clock ECO, timing (41 min)
     - port-clock step 40 swaps, 24 taken back for hold; recovery kept 143
       swaps (RVT 76.0%, LVT 22.9%, SLVT 1.1%); hold repair 24 cells, no
       delay buffers; routed clean; extracted: setup -4.8 ps at SS, hold
       +4.8 ps at FF. The pass missed its setup target, so make ran the
       flavour pass on its routed database
   * - clock ECO, flavour pass (39 min)
     - 36 recovery swaps kept, no flavour fix; routed clean; setup -4.8 ps
       at SS (TNS -4.8 ps), hold +6.5 ps at SS and +5.3 ps at FF. As the
       last pass it kept its result and listed the miss in
       ``reports/misses/8_clock_eco.txt``
   * - final views and GDS (2 min)
     - setup -4.9 ps at SS, hold +6.5 ps at SS and +5.4 ps at FF (the
       flow's merged mode); 32,591 standard cells, 12 macros

The flow's misses, in ``build/fortepiano_ifc/reports/misses/``: "ECO
missed its targets: setup -8.1 ps at SS" (the ECO, run record 29) and
"setup -4.8 ps at SS" (the clock ECO).

.. image:: fortepiano_ifc_final_make_signoff.png
   :width: 300

*The final top (picture by* ``flow/image.py`` *from the final DEF).*

The top's sign-off run
----------------------

``signoff run signoff/fortepiano_ifc.toml -j 8`` (the command of ``make
signoff-top``), 48 minutes::

   SIGNOFF FAIL fortepiano_ifc (not signed off): 27 passed; failed: slack, record; open: levels; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - slack
     - fails one item: setup in ``func`` at SS -2.5 ps, ``scan_in[2]`` to
       ``u_carrier0/scan_in[2]``, 1 of 11,642 endpoints. Every other item
       passes: hold +6.5 ps at SS, +13.6 ps at TT, +4.9 ps at FF
       (``cc0_res_tuser[3]`` to ``u_carrier0``); setup 0 ps at TT and
       +35.9 ps at FF on a lockup latch's borrowed time
   * - clocks
     - port skew 30.4 ps at SS against 47.05 ps (axi_clk 28.4 ps against
       94.1 ps); clock slew 47.0 ps at TT against 60 ps
   * - electrical
     - no pin over its limit; worst slew 309.7 ps against 320 ps on
       ``snapshot_half_last_q[1]/SI`` at SS
   * - ir
     - 1.27% on VDD and 1.34% on VSS against 1.6%, fed at the bump points
       of the committed file as it stood (see below)
   * - power
     - 143.2 mW at SS on the workload (estimate: typical-only banks)
   * - gatesim
     - the twelve bench runs pass on the synthesized and the final netlist
       from sign-off's three random starts and all ones
   * - mutants
     - 28 of 30 (3 proved equivalent, 1 set aside), 15 of 20 in control
   * - coverage
     - 99.93% of lines, 99.73% of branches
   * - drc, lvs, routing
     - pass: the deck's 258 rules, the GDS against the database, 0 router
       violations, opens and shorts
   * - goals
     - die 160,730 um2 against 161,000 um2; 96 cycles a PRG
   * - levels
     - open: the partition's run is OPEN on its mutant draw
   * - record
     - fails: ``runs/signoff.csv`` held the top's figures of the layout of
       41a4348 (cell area, cells, timed endpoints and wire length differ by
       over 2%)

make wrote exit status 1 to ``build/signoff/fortepiano_ifc.exit`` and went
on to the own checks.

The setup miss
--------------

The one failing endpoint is the scan input of carrier 0's chain 2 in
``func``, where the specification's limits give every port that no other
entry names, the scan ports among them, 380 ps of the period. The path, as
the flow reads it at SS on the final database::

   clock network delay (propagated)   810.0
   input external delay               380.0   1190.0
   scan_in[2] (in)                      6.1   1196.0
   input1362/Y (BUFx12f_ASAP7_75t_SL)  19.5   1215.5
   wire8465/Y (BUFx12f_ASAP7_75t_SL)   41.4   1256.9
   u_carrier0/scan_in[2] (ifc_carrier) 15.5   1272.3
   u_carrier0/clk                     247.7 + 941.0 - 28.0 = 1160.7
   library setup time                 106.8   1267.4
   slack                                         -4.9

The port sits on the north edge at x = 270.4 um and the partition's pin on
its east edge at (260.3, 454.5) um, about 117 um away; the two SLVT buffers
take 82 ps from the port to the pin. Replacing both with BUFx16f in a probe
(same parasitics) made the path 6.4 ps slower, since the wire dominates.

Inside the partition the same input runs through ten BUFx2 hold buffers to
its first flop (321 ps at SS). At the partition's own ports it keeps
+104.5 ps of setup at SS, the least of its eight scan inputs (+104.5 to
+182.2 ps), and +38.3 ps of hold at FF in the flow's merged mode, where the
partition's SDC gives the scan inputs 25 ps more hold than shift asks. So
its view asks ``scan_in[2]`` to arrive 10.7 to 76.8 ps earlier than the
other seven (setup -139.6 ps against -150.3 to -216.4 ps at zero slew), and
the top's wire does not fit the rest of the budget by 2.5 ps at sign-off.
Neither the ECO nor the clock stages can close it: they mend setup only by
flavour swaps, and both buffers are SLVT already.

The bump file
-------------

``scripts/bump_sources.tcl`` on this final database moves every feed point
by 81 nm in x against the committed ``signoff/fortepiano_ifc.bumps.toml``,
which came from a die 0.162 um narrower; the counts (66 VDD and 55 VSS
bumps, 1,122 and 935 points) are the same. The file was written again from
this database (``make bump-sources``).

The top's whole sign-off run with the new bump file and ``--record``
(``-j 6``, into ``build/signoff/fortepiano_ifc.record``), which writes this
layout's figures to ``runs/signoff.csv``:

   SIGNOFF FAIL fortepiano_ifc (not signed off): 27 passed; failed: slack; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

in 59 minutes beside the own checks. Every figure equals that of the run
above: the drop reads 1.27% on VDD and 1.34% on VSS with the new points
too, the slack item fails as before, and mutants again catch 28 of 30.

With the slack miss and the power ratios listed in ``signoff/pending``
(f7dee74), the top's whole run was repeated once more into
``build/signoff/fortepiano_ifc`` (``-j 8``), as ``make signoff-top`` runs
it:

That run showed slack as OPEN with the row's reason, and every check
before it as in the runs above, but the kernel's out-of-memory killer ended
it 216 s into its checks (exit 137), while a CI run, the launch-on-capture
run and the flat-timing probe shared the machine. It was not repeated, so
no run has shown the top's verdict with the slack miss listed; by the two
whole runs above it would be open on slack and levels.

Own checks on the final databases
---------------------------------

make ran the first three in its chain; the rest were run by the command
lines of ``flow/signoff.mk`` outside make, side by side, once make had
stopped on the power ratios.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - floorplan and scan (``scripts/check_floorplan.tcl``)
     - passes on the final top: utilization 55.2% of 13,843 um2, core
       284.04 x 557.28 um, 12 macros, 5,153 flops all scan flops, 64 clock
       gates
   * - level figures
     - pass: partition 53.9%, SLVT 3.5%, 99.1% of flops gated; top 40.5%,
       SLVT 1.1% (365 of 32,591 cells), its own flops 88.0% gated (618 on a
       clock port), the design's 98.1% (58,631 of 59,761)
   * - power ratios
     - **fail**: full load 47.214 mW of standard cells, one carrier 17.273
       mW (36.6%, met), idle 7.265 mW (15.4% against 15%); make stopped
       here
   * - summed drop
     - passes: 0.56% on VDD and 0.58% on VSS at 1.25 times full load
       against 3%
   * - flat timing
     - **fails**: ``func`` at SS setup -23.6 ps, TNS -202.6 ps, 18
       endpoints; hold +4.7 ps; ``func`` at FF setup +37.9 ps, hold +6.3
       ps; ``shift`` met at both corners; ``scan_en`` reaches its last
       gate in 13.1 ns at SS against 20 ns
   * - scan shift
     - passes: 9 chains over 7,701 cycles of 10 ns
   * - four-state
     - passes: 19 control outputs and 780 gated clocks known for 656
       cycles
   * - launch-on-capture
     - the partition's final netlist passes with SS delays and without
       (13,652 bits equal, 58 minutes); the top's final pair passes without
       delays (59,757 bits agree with the capture worked out from
       Liberty, 11 minutes)
   * - netlist bench
     - passes: the twelve runs with the sleep monitor on both final
       netlists without delays (300.9 s of runs), the cases of run records
       24 to 26 among them in ``errors``, ``late_channel`` and
       ``registers``

The 18 endpoints that flat timing finds at SS in ``func`` (the whole
design read flat, each copy with its SPEF)::

   u_carrier0 scan inputs' first flops (5)         -23.6 to -6.0 ps
   u_chn_buffer.three_seen, carriers 0 to 3        -17.1 to -13.8 ps
   u_chn_buffer.burst_owed, carriers 0 to 3        -12.1 to -8.8 ps
   a clock gate's enable (_142550_/ENA), all four  -8.7 to -7.5 ps
   error_q[3] at the top                           -0.06 ps

The timing views, which sign-off reads, meet all of them but the first.
``three_seen`` and ``burst_owed`` are the late-channel registers of run
record 26, fed from the residual stream's port registers; the paths
through the partitions' pins read 8 to 17 ps worse flat than through the
views, as hold did on earlier layouts (run record 20). The cause of the
difference was not read on this layout.

The chain of make signoff
-------------------------

Since each own check's recipe failed with its check and the next check
waited on it, a failed check ended ``make signoff`` before the checks after
it, as the power ratios did here. 966773d keeps each check's exit status in
``build/signoff/checks/TARGET.exit``, as the two sign-off runs keep theirs,
and ``make signoff`` ends by naming them and fails if one failed or left
none. ``tests/flow/signoff_chain.sh`` (``make test-signoff-chain``, in
``make ci-flow``) includes ``flow/signoff.mk`` in a scratch Makefile with
stubs of ``signoff``, ``openroad`` and the check scripts:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - signoff.mk of 966773d
     - signoff.mk of 1df76d8
   * - no stub fails
     - every call made, exit 0
     - every call made, exit 0, no check's status named
   * - the power ratios fail
     - every later check called, exit 2, the check named with exit 1
     - nothing after the power ratios called
   * - both sign-off runs fail
     - every own check called, exit 2, both runs named with exit 1
     - every call made, no check's status named

The test passes on the new file and fails on the old one. The mended
target has not itself run on a layout.

What stays open
---------------

- The top's setup at SS in ``func``: -2.5 ps at sign-off on
  ``scan_in[2]`` to ``u_carrier0/scan_in[2]``, listed in
  ``signoff/pending``; flat timing reads -23.6 ps at SS on 18 endpoints.
- Idle power at 15.4% of full load against 15%.
- Levels: the partition's run is open on its mutant draw (25 of 30 against
  26), so the top's levels check is open.
- The top's draw lets mutants 14 and 28 survive, and 90, 92, 99, 102 and
  107 in control; 14 and 107 are new to the top's draw on this RTL and have
  no better test yet.
- The partition's detailed route does not repeat across builds (run
  records 28 and 29), so a rebuild from an empty build folder gives a new
  layout whose figures may differ from these.
