Top clock stages with a slew margin, and the whole run on them
===============================================================

The top that ``make`` rebuilt through the post-ECO clock stages of
:doc:`21_top_grid_and_clock_pins` (55ef61f) passed sign-off's clocks and
slack checks in a run of their own and failed electrical on one pin,
``_26231_/A`` at 0.32 ns of slew at SS against 0.32 ns. This record gives the
clock stages' timing passes a slew margin, rebuilds the top through them and
runs the whole sign-off on the result. The partition's views are those of
700e9df throughout. The banks have typical-only views, so every timing and
power figure here is an estimate.

.. image:: fortepiano_ifc_final_clock_stages.png
   :width: 300

Whole run on the database of 55ef61f
------------------------------------

The whole run (``signoff run signoff/fortepiano_ifc.toml --record -j 8``,
42 minutes) on the top rebuilt at 55ef61f passed 27 checks, clocks, slack,
ir, drc and lvs among them, and was open on electrical (the one pin, under
its pending row) and levels::

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst _26231_/A 0.32 ns (at most 0.32)
   SIGNOFF OPEN fortepiano_ifc (not signed off): 27 passed; open: electrical, levels

On that database ``scripts/flat_timing.sh`` met every mode at both corners
(``func`` setup 0.0 ps and hold +3.9 ps at SS), and ``scripts/power_ratios.sh``
read idle at 6.801 of 45.356 mW (15.0%, against 15%).

The slow pin
------------

``_26231_`` is the INVx1 that turns the QN of ``mom_data_q[139]`` (an
SDFHx1) into the top's output. The flop sits by its partition's pin and the
inverter by the output port, 67.5 um apart, and the same QN wire carries
scan chain SI to the next flop. The pass that ended the stage read the pin
under 320 ps, and the final stage's extraction, which runs after the bump
pads are added, read 320.03 ps. With the cells' own limits, the final
database held nine pins within 10 ps of the limit::

   _26231_/A                             320.00  320.03   -0.03 (VIOLATED)
   _17771_/A                             320.00  316.62    3.38 (MET)
   mom_data_q[121]$_DFF_P_/SI            320.00  313.85    6.15 (MET)
   mom_data_q[139]$_DFF_P_/QN            320.00  313.84    6.16 (MET)
   place5155/A                           320.00  312.06    7.94 (MET)

``flow/top/clock_eco_slew.tcl`` now sets a design-wide max transition of
310 ps as the clock stages' two timing passes read their database. The timer
takes the lower of that and each pin's own limit, and no port took a limit
from it. The final views and sign-off read the cells' own limits.

Tried first in a scratch folder on the same clock-stage database, the timing
pass then swapped two drivers to a faster flavour for slew and buffered one
net, added 99 hold buffers (170 cells with their repair), routed them clean
and left setup at -10.4 ps at SS, which the flavour pass mended by two
swaps::

   after route, extracted: SS: setup WNS -10.4 ps, TNS -13.7 ps, hold WNS 6.2 ps, THS 0.0 ps; FF: setup WNS 16.6 ps, TNS 0.0 ps, hold WNS 5.5 ps, THS 0.0 ps;
   after flavour fixes: SS: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 6.2 ps, THS 0.0 ps; FF: setup WNS 16.6 ps, TNS 0.0 ps, hold WNS 5.4 ps, THS 0.0 ps;
   flavour fixes met every target, so nothing is placed or routed

``make`` (41a4348) reran the two passes on 4 threads and matched the
scratch run figure for figure. Its final stage reports no pin over a limit,
setup 0.0 ps and TNS 0.0 ps at SS, and hold +6.2 ps at SS and +5.4 ps at FF
(+2.1 ps at FF before). Cells after the passes: RVT 74.1%, LVT 24.7%, SLVT
1.3% of 27,917.

Extraction stamps
-----------------

A copy of the build in a fresh checkout extracted the partition again,
because the extraction rules were the only stage rules dated against their
scripts, and each SPEF carries the date it was written, so the ECO's content
stamp moved and the ECO ran again. It rebuilt the partition's ECO database,
final database, netlist and views byte for byte. The extractions of both
levels now have content stamps like the other stages.

Whole run
---------

The whole run on the top of 41a4348 (``signoff run
signoff/fortepiano_ifc.toml --record -j 8``, 42 minutes) passes 27 checks, clocks, slack, ir, drc, lvs,
mutants, coverage and power among them. Electrical failed only on its
pending row, which nothing failed under any more, and passes every item in a
run of its own once the row is gone
(``signoff run --only electrical --out build/signoff/s12-electrical``)::

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row fortepiano_ifc:electrical: remove the row
   PASS  clocks       16 of 16 items passed
   PASS  slack        36 of 36 items passed
   OPEN  levels       0 of 1 items passed
   SIGNOFF FAIL fortepiano_ifc (not signed off): 27 passed; failed: electrical; open: levels
   figures: setup_slack_ns=0.0 hold_slack_ns=0.00537 port_skew_ns=0.0348 clock_slew_ps=56.978 ir_drop_pct=1.418

With the rows of electrical and flat timing taken out of ``signoff/pending``,
the whole run was repeated on the same database (``--record``, 42 minutes;
this is the run in ``runs/signoff.csv``)::

   SIGNOFF OPEN fortepiano_ifc (not signed off): 28 passed; open: levels

Checks on the final pair
------------------------

On the final pair of the partition of 700e9df and this top:

- ``scripts/flat_timing.sh`` meets every mode at both corners: ``func``
  setup 0.0 ps and hold +3.9 ps at SS, setup +18.9 ps and hold +5.4 ps at
  FF; ``shift`` setup +837.7 ps and hold +9.6 ps at SS. ``scan_en`` settles
  in 13.9 ns at SS against its 20 ns. The pending row of flat timing goes.
- ``scripts/power_ratios.sh``: full load 45.356 mW of standard cells, one
  carrier 16.441 mW (36.2%), idle 6.801 mW (14.995%, printed as 15.0%,
  against 15%). The top's clock network takes 2.247 mW in the idle load.
  Read from sign-off's per-instance report of that load, 340 of the 636
  BUFx4 of the tree stage's register-balance chains toggle there, ahead of
  the gates whose whole group was early and above the free registers, and
  take 0.93 mW.
- ``make handoff-top`` and ``make view-timing``: the hand-off SDC reads the
  project SDC's worst slacks (0.0, +6.2, +16.6 and +5.4 ps). Timed on the
  partition's views the paths agree with flat timing within 2 ps on average
  in every group but hold at SS on the port paths, which the views read
  13.5 ps better on average and 14.1 ps at most (``cc3_chn_tlast`` into
  ``u_carrier3/chn_tlast``: 96.6 ps on the views, 82.5 ps flat).
- The scan shift simulation passes on the top's final netlist (9 chains,
  7,552 cycles at 10 ns), and the launch-on-capture pattern without delays
  agrees with the capture worked out from Liberty on 57,926 of 58,570 bits,
  the rest depending on SRAM data.
- ``scripts/level_figures.tcl``: SLVT 1.3% (353 of 27,933 cells), the top's
  own flops 86.3% gated (3,528 of 4,090, 562 on a clock port), the design
  98.3% (57,588 of 58,574).

Balance chains of BUFx2, tried and left out
-------------------------------------------

Idle power has under 0.01 points to spare, and 0.93 mW of the top's idle
clock power sits in the BUFx4 of ``balance_registers`` in
``flow/top/cts.tcl``. A variant of the tree stage built each chain buffer
that drives only the next buffer or a gate's clock pin as a BUFx2, and kept
a BUFx4 only where a chain drives its registers. It ran through ``make`` in
a second checkout with its own build folder (the partition's build copied
in), from the tree stage on, with the slew margin above:

.. list-table::
   :header-rows: 1

   * - Stage
     - 41a4348
     - BUFx2 chains
   * - tree: balance buffers, clock buffers, hold buffers
     - 636, 1,573, 3,988
     - 716, 1,653, 4,444
   * - global route after the clock drivers, setup SS / hold SS / hold FF
     - -13.9 / +7.4 / +1.2 ps, 12 drivers resized
     - -19.8 / +10.5 / +2.2 ps, 17 drivers resized
   * - detailed route, extracted, setup SS / hold SS / hold FF
     - -72.7 / -8.4 / -24.8 ps
     - -114.0 / -24.8 / -32.2 ps
   * - ECO, incremental route
     - stalled at 184 violations
     - stalled at 759 violations, setup -27.6 ps
   * - ECO, fresh route and second pass
     - setup 0.0 ps, hold +3.1 ps at SS
     - setup -18.7 ps, then -17.9 ps after the second pass: the stage fails

A third pass by hand found no flavour swap for it, and its sizing left the
same -17.9 ps in its estimate before routing, so it was stopped there, before
the clock stages.

To weigh the idea, the final stage and ``scripts/power_ratios.sh`` ran on the
variant's last ECO database as it stood (open by 17.9 ps, without the clock
stages; a copy of the checkout with its own build folder). The figures are
estimates on a database that is not closed:

.. list-table::
   :header-rows: 1

   * - Idle load
     - 41a4348
     - BUFx2 chains
   * - balance buffers that toggle, their clock power
     - 340 BUFx4 and 1 other, 0.93 mW
     - 345 BUFx2, 69 BUFx4 and 4 others, 0.85 mW
   * - top clock network
     - 2.247 mW
     - 2.080 mW
   * - idle against full load
     - 6.801 of 45.356 mW, 14.995%
     - 6.639 of 45.198 mW, 14.69%

More chains toggle in the variant, since a BUFx2 stage adds less delay, so the
chains themselves saved only 0.08 mW, and the top's clock network 0.17 mW in
all: about 0.3 points of idle margin. That path runs from the lockup latch
``scan_lockup_u_carrier3_7``, which launches on the falling edge, through
14 repeaters of a 400 um wire to ``cfg_prg_count_q[21]``, the first of the
top's band-7 flops in chain 7. It is a shift path, which sign-off times in
its ``shift`` mode at 10 ns, but the flow's merged mode times it at 941 ps
from the half-cycle latch, and the tree change moved the flop's clock by
enough to miss. On 41a4348 the same path keeps 1.6 ps. The change to
``flow/top/cts.tcl`` is not in the flow.
