Partition with the guards and the two-register acknowledge
===========================================================

This is the first layout of the partition RTL that carries the rank rule's
guards for rank-1 channels (review rows V2, V8 and V9) beside the noise test,
the sleep acknowledge in two registers, and the 460 ps budget on the stream
inputs. RTL, constraints and flow are those of commit 700e9df. It ran through
``make`` in one invocation from synthesis to the views, on 8 threads (4 for
the ECO stage), beside the helpers' bench and top runs on the same machine.
Nothing in the partition's flow changed since :doc:`19_partition_noise_test`.

The run took 2 h 36 min: synthesis 4 min, floorplan to placement 25 min, the
tree 14 min, global route with two repair rounds 14 min, detailed route
1 h 34 min at a peak of 32.6 GB, ECO and views 15 min.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - noise test (fa5d894)
     - this run (700e9df)
   * - die
     - 254.880 x 136.080 um, 34,684 um2
     - the same
   * - cells after synthesis (sign-off's size)
     - 83,536
     - 83,635
   * - placement, setup WNS at SS, utilization
     - -10.2 ps, 49.8%
     - -8.6 ps, 49.9%
   * - after the tree, setup SS / hold FF
     - +22.0 / +6.5 ps
     - +17.2 / +7.8 ps
   * - clock and hold buffers after the tree
     - 2,792 and 6,960
     - 2,800 and 7,327
   * - port registers after the tree, against the mean at SS
     - -15.9 to +41.5 ps
     - -14.7 to +26.8 ps
   * - global route, setup SS / hold FF, overflow
     - 0.0 / +10.0 ps, 0
     - +0.1 / +10.0 ps, 0 (two repair rounds, 220 more hold buffers)
   * - detailed route, violations, time, peak
     - 0, 1 h 41 min, 31.7 GB
     - 0, 1 h 34 min, 32.6 GB
   * - extracted, setup SS / hold FF
     - +8.3 / -6.5 ps
     - +9.8 / -3.3 ps
   * - ECO, setup SS / hold FF
     - +7.3 / +4.9 ps, no route
     - +13.9 / +5.6 ps, no route
   * - final views, setup SS / hold FF
     - +2.6 / +4.9 ps
     - +5.1 / +5.6 ps
   * - RVT, LVT, SLVT of the cells
     - 68.0%, 29.7%, 2.3%
     - 67.4%, 30.2%, 2.4%
   * - utilization, flops behind clock gates
     - 53.5%, 99.2%
     - 53.5%, 99.2% (13,515 of 13,621)

The tree's feed step acted on this tree: one group of port registers was fed
from further up its branch in rounds 2 and 3, which took the latest port
register from +30.5 to +26.8 ps at SS. After the route and the ECO's trim of
the port registers' clock they read::

   clock: 33 cells swapped, register mean 546.4 ps, port registers from 519.4 to 574.7 ps

that is -27.0 to +28.3 ps about the mean, inside the 47 ps that sign-off
allows. The view writer measured the register mean of the final database at
475.9 ps at SS and 293.3 ps at FF (``ifc_carrier_{ss,ff}_clock.txt``), which
the top's tree aims at.

ECO stage
---------

As on the noise-test layout, leakage recovery alone mended the extracted
hold miss at FF, and the flavour fixes had nothing to do::

   recovery: 64576 swaps kept, 94869 cells: RVT 67.4% LVT 30.2% SLVT 2.4%
   after recovery: SS: setup WNS 13.9 ps ... hold WNS 9.6 ps ...; FF: setup WNS 229.7 ps ... hold WNS 5.6 ps ...
   flavour fixes met every target, so nothing is placed or routed

Sign-off
--------

The whole ``signoff run`` of the partition on this layout, with
``--record`` (33 min on 6 jobs beside the top's run), ends open on
the mutant draw alone, as on the noise-test layout::

   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   PASS  goals        1 of 1 items passed
   SIGNOFF OPEN ifc_carrier (not signed off): 27 passed; open: mutants

Its figures are now in ``runs/signoff.csv``: setup +5.1 ps, hold +5.6 ps,
sign-off's power 27.21 mW, die 34,684 um2, cell area 13,465 um2 and 564 mm
of wire. A first whole run on the same database found no GDS, because the
run to the views does not write it (``make final-carrier`` does), and
failed drc and lvs for that reason alone; every other check gave the same
result.

Scan on the final netlist
-------------------------

The shift simulation (``scripts/scan_shift.sh``) passed on the final
netlist, 8 chains of 1,702 to 1,703 flops over 1,959 cycles at 10 ns. The
launch-on-capture pattern (``scripts/loc_capture.sh``) with the final
netlist's SS delays from its own parasitics ran for 51 minutes::

   loc: PASS, 13431 captured bits equal the zero-delay reference, 190 unknown

Every bit that the delay-annotated run knows equals the zero-delay run. Its
190 unknown bits were not traced here; on the layout of 6f30a9b the unknown
bits were those that depend on the SRAM models' data in a cycle without chip
enable.

Not done
--------

- Hold at FF has 5.6 ps of margin, and flat timing reads hold inside a
  partition 4 to 6 ps worse than the partition alone; flat timing on this
  pair is in the top's record.
- Mutants 11 and 15 (the projection's clock gate held open) and 28 have no
  test that can kill them, and their proofs do not finish or do not exist
  (:doc:`20_sleep_monitor_and_mutants`).
