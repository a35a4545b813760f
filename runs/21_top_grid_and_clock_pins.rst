Top grid at the bumps and its clock pins
========================================

The top of :doc:`20_top_on_guards_partition` failed sign-off's static drop
at its bumps (1.83% on VDD and 2.18% on VSS against its 1.6% share) and was
open on clock-pin slew (118.1 ps at TT on 30 pins against 60 ps) and port
skew (47.22 ps against 47.05 ps). This record changes the top's grid, sizes
the tree's drivers at global route, keeps the clock wires when the ECO
routes afresh, and adds post-route clock stages, which ran in scratch
folders only. The top was rebuilt by ``make`` from its power grid to its
final views on the same partition views (700e9df), on 8 threads and 4 for
the ECO, with the flow of 14ea28c. The banks have typical-only views, so
every figure is an estimate.

.. image:: fortepiano_ifc_final_grid.png
   :width: 300

Drop at the bumps
-----------------

Sign-off feeds each partition's current into its M6 supply pins in a column
near the partition's centre, so the drop of a partition collects in the M6
between that column and the nearest M7 crossings, and in the M7 above. The
banks' drop lies in their M4 rails and the thin M5 straps over them. Both
come down with more M7 crossings. The grid was tried on the final database
of 5ee8365: ``pdngen`` rebuilt on its placement with each variant, and
sign-off's ``ir`` check run alone (``signoff run --only ir``) on each, with
its feed points made by ``make bump-sources``. The rebuilt 5ee8365 grid read
exactly the recorded 1.8259% and 2.1751%.

.. list-table::
   :header-rows: 1

   * - M7 width and pitch (um)
     - M8 and M9 width (um)
     - VDD
     - VSS
   * - 0.544, 10.8 (5ee8365)
     - 1.6
     - 1.83%
     - 2.18%
   * - 0.544, 10.8
     - 2.0
     - 1.68%
     - 1.92%
   * - 0.288, 5.4
     - 1.6
     - 1.52%
     - 1.72%
   * - 0.416, 5.4
     - 1.6
     - 1.38%
     - 1.61%
   * - 0.544, 5.4
     - 1.6
     - 1.33%
     - 1.57%
   * - 0.416, 5.4
     - 2.0
     - 1.23%
     - 1.37%
   * - 0.544, 5.4
     - 2.0
     - 1.19%
     - 1.33%

M8 and M9 may be at most 2 um wide in the kit. The grid now has M7 at
0.416 um on a 5.4 um pitch, which takes about 8% more of M7's tracks than
before, and M8 and M9 at 1.9 um. On the new top sign-off reads 1.263% on
VDD (``u_carrier3``) and 1.417% on VSS (bank 3), and the pending row goes.
M7's routing resource fell from 450,120 to 423,983 tracks at global route,
with 23.2% used and no overflow.

Clock pins
----------

The global-route stage now reads each clock pin's slew at SS on the route's
parasitics and moves the driver of every pin over 60 ps two drive strengths
up (BUF or ICG of the same flavour), for up to four rounds, then legalizes
and routes again. A driver whose own slew is under 40 ps is left alone,
since a larger cell does not mend a wire. On this run::

   clock pins over 60 ps at SS: 88 before, 5 after 12 drivers resized; worst 143.7 ps before, 61.3 ps after

The ECO's fresh route, which runs when its incremental route stalls, now keeps
the 1,569 clock nets' wires and routes the other 28,510 signal nets
incrementally around them. Tried on the ECO database of 5ee8365 it routed
with no violation in 17 minutes.

After detailed routing the tree reads more than global route estimated. The
ECO database reads 53 pins over 62 ps at SS (worst 84.6 ps), and sign-off
reads 67.4 ps at TT on 8 of 4,122 pins, against 118.1 ps on 30. The slow pins
hang on tree nets that reach registers and gates up to 77 um from their
driver in the strip, for example ``clknet_3_7_0__16456_``, which drives six
``u_classifier.queue_entry[10]`` registers 70 um north of its BUFx12. A larger
driver does not help there.

Two post-route stages were tried on the ECO database, each in a scratch
folder with its own route and extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - clock pins over 62 ps at SS
     - port registers from the mean
     - setup SS / hold SS / hold FF
   * - ECO database
     - 53, worst 84.6 ps
     - -52.1 to +35.5 ps
     - 0.0 / +3.1 / +5.7 ps
   * - a BUFx8 in front of the slow sinks of each of 12 nets, and a BUFx2
       on the clock pin of each of the two port registers over 40 ps early;
       routed clean in 13 min on 6 threads
     - 3, worst 72.1 ps
     - -34.6 to +31.5 ps
     - -43.7 / -4.5 / -24.6 ps
   * - a copy of each slow net's driver among its slow sinks, inputs on the
       same nets, and the same two BUFx2; routed clean
     - 27, worst 88.9 ps
     - -31.4 to +50.5 ps
     - -50.1 / -24.4 / -37.0 ps

The buffers of the first stage move their sinks about 20 ps later. The
copies of the second hang on the long parent wires, so those wires became
the slow ones, and the second stage was dropped. On the first stage's
database the ECO stage (``flow/eco.tcl``) ran twice more. The first pass
brought setup back by flavour swaps and added 142 hold buffers, which routed
clean in its incremental route and left setup at -3.0 ps at SS. The second
pass mended that by flavour swaps alone::

   after route, extracted: SS: setup WNS -3.0 ps, TNS -3.0 ps, hold WNS 6.2 ps, THS 0.0 ps; FF: setup WNS 16.6 ps, TNS 0.0 ps, hold WNS 6.2 ps, THS 0.0 ps;
   after flavour fixes: SS: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 6.2 ps, THS 0.0 ps; FF: setup WNS 16.6 ps, TNS 0.0 ps, hold WNS 2.1 ps, THS 0.0 ps;
   flavour fixes met every target, so nothing is placed or routed

On that database the worst clock pin reads 57.0 ps at TT, and sign-off's
clocks, slack and electrical checks, run alone on it
(``signoff run --only clocks,slack,electrical`` with the configuration's
database pointed at it), pass every item. Clocks then fails only on its
pending row, which nothing fails under any more, and hold is +2.1 ps::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row fortepiano_ifc:clocks: remove the row

These three steps are now stages of the top's flow, after its ECO:
``flow/top/clock_eco.tcl`` (8_clock), then ``flow/top/clock_eco_timing.tcl``
and, when that misses a target, ``flow/top/clock_eco_flavour.tcl``
(8_clock_eco), which the final stage reads. ``make`` had not rebuilt the top
through them when this record was written, so the top's figures above are
those of the flow of 14ea28c, and the pending row stays. The stages ran on
6 threads for the clock ECO and 4 for the two passes in the scratch folders,
and ``make`` runs them on 4, so its route may differ.

Port skew reads 52.1 ps against 47.05 ps on ``u_axil_regs.slot_count_q[52]``,
the last flop of scan chain 6, which is a port register only through
``scan_out[6]``. Its clock reaches it 52.1 ps before the mean (midway between
early and late arrival, as sign-off counts it), where the tree stage had
placed it within 20 ps on placement estimates.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - record 20 (5ee8365)
     - this run (14ea28c)
   * - placement and tree
     - 1,573 clock and 3,988 hold buffers
     - the same
   * - global route, setup SS / hold SS / hold FF, overflow
     - -17.9 ps / - / +4.1 ps, 0
     - after the clock drivers -13.9 / +7.4 / +1.2 ps, 0
   * - detailed route
     - 0 violations, 21 min, 12.6 GB
     - 0 violations, 20 min, 12.6 GB
   * - ECO, incremental route
     - stalled at 180 violations
     - stalled at 184 violations (M2, M3 and M5 around the scan_en nets at x = 264 to 268 um)
   * - ECO, fresh route
     - every wire, 0 violations, setup -34.4 ps
     - clock wires kept, 0 violations in 17 min, setup -6.3 ps, hold +3.1 ps at SS
   * - ECO, second pass
     - setup 0.0 ps, hold +6.3 ps
     - flavour swaps only, setup 0.0 ps, hold +3.1 ps at SS and +5.7 ps at FF
   * - cells after the ECO
     -
     - RVT 72.5%, LVT 26.3%, SLVT 1.2%

Sign-off
--------

The whole run (``signoff run signoff/fortepiano_ifc.toml --record``, figures
in ``runs/signoff.csv``) passes 26 checks, slack, electrical, routing, drc,
lvs, mutants, coverage, power and goals among them. Its ``ir`` check failed
only on the pending row that the drop had made stale, and passes in a run of
its own once the row is gone. It is open on ``clocks`` and ``levels``::

   OPEN  clocks       13 of 16 items passed
         fail port_skew/func/SS/clk: 0.052099 ns (at most 0.04705), u_axil_regs.slot_count_q[52]$_SDFFE_PN0P_/CLK at 0.7034, mean 0.7555; 1 of 56 port registers over
         fail slew/func/TT: 67.431 ps (at most 60), u_classifier.queue_entry[10][0]$_DFF_P_/CLK; 8 of 4122 pins over
   OPEN  levels       0 of 1 items passed
   SIGNOFF FAIL fortepiano_ifc (not signed off): 26 passed; failed: ir; open: clocks, levels

Flat timing of the pair (``scripts/flat_timing.sh`` with the partition's
SPEF for each copy) reads setup -0.2 ps at SS in ``func`` on one endpoint,
``u_carrier3/cfg_prg_count_q[0]`` from the top's ``cfg_prg_count_q[24]``,
where the top's own timing on the partition's SS view reads 0.0 ps. Hold is
+0.7 ps at SS and +5.6 ps at FF, and ``shift`` is met at both corners.

Flat timing in shift
--------------------

``scripts/flat_timing.sh`` read -3,390 ps of setup in ``shift`` at SS on the
pair of record 20, where sign-off's shift mode passes. OpenSTA passes no
clock edge through a gate whose test enable is held at 1, so the script
holds the scan flops' SE pins at 1 and leaves ``scan_en`` free at the gates,
and it then timed ``scan_en`` into every gate's SE pin against one 10 ns
shift period, from its 4 ns budget plus about 9 ns of buffered fan-out. The
test protocol changes ``scan_en`` only with the clocks stopped and gives the
next edge at least 20 ns, as ``scripts/loc_tb.sv`` does, which now asserts it
(a copy that clocked 10 ns after the change failed there). The script bounds
``scan_en``'s paths at 20 ns from its pin, and reports its arrival::

   scan_en: SS arrival 13861.1 ps at _29664_/SE, bound 20000 ps
   scan_en: FF arrival 8759.3 ps at _29664_/SE, bound 20000 ps

The hold miss of -1.9 ps in ``shift`` was on the D pin of
``u_clock_ctrl.tvalid_q[2]``, which loads SI in shift, and the kit's scan flop
checks hold on D under any SE. D pins take no hold check in shift now, and
are timed in ``func``. On the pair of record 20 shift then read +851.0 ps of
setup and +9.6 ps of hold at SS.

Other checks on the pair
------------------------

On the final pair, ``scripts/power_ratios.sh`` reads 45.336 mW of standard
cells at full load, 16.421 mW with one carrier (36.2%) and 6.781 mW idle
(14.96%, against 15%), of which the top's clock network takes 2.226 mW; the
pair of record 20 read 14.9%. The scan shift simulation passes on the top's
final netlist (9 chains, 7,552 cycles at 10 ns), and one launch-on-capture
pattern without delays agrees with the capture worked out from Liberty on
57,926 of its 58,570 bits (the rest depend on SRAM data). ``make handoff``
and ``make view-timing`` ran on the pair. The hand-off SDC reads the same
worst slacks as the project's SDC. Timed on the partition's views, the
paths agree with flat timing within 2 ps on average in every group but hold
at SS on the port paths, which the views read 10.3 ps better on average and
12.8 ps at most (``cc2_chn_tvalid`` into ``u_clock_ctrl.tvalid_q[2]``: 18.5 ps
on the views, 5.7 ps flat). The largest single difference elsewhere is
setup at FF from ``u_carrier1/res_tready`` to ``cc1_res_tready``, 7.7 ps
better flat.

``make`` then rebuilt the top through the clock stages at 55ef61f. Its
clock stage matched the scratch run figure for figure, and both ECO passes
ended as in the scratch folder. On that final database, sign-off's checks
run alone (``--only clocks,slack,electrical``) read::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst _26231_/A 0.32 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row fortepiano_ifc:clocks: remove the row
   figures: period_ns=0.941 setup_slack_ns=0 hold_slack_ns=0.002079

The clocks row goes, and one data pin's slew stands open in its place.

Not done here: the whole sign-off run on the top rebuilt through the clock
stages. The top's hold at SS keeps 3.1 ps on the database of
14ea28c. No delay-annotated launch-on-capture run of the top was
made.
