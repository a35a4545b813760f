Top from floorplan to global route on the placed abstract
=========================================================

The top taken from floorplan through placement, scan stitching, clock trees
and a first global route (later stages written, not run), with the partition's
abstract from its placement (262.7 x 138.2 um, commit 3666262). Every figure
at the top rests on that abstract and on the SRAMs' typical-only views, so
all of them are estimates. The stages were run one by one with four threads
(``LEVEL=fortepiano_ifc openroad -no_init -exit flow/top/STAGE.tcl``), since
the make targets would rebuild the partition from synthesis.

.. image:: fortepiano_ifc_cts.png
   :width: 300

The top after the clock tree stage (commit 226bd33): the four partitions on
the west, the eight banks at mid-height of the east strip.

Placement
---------

Read back after legalization, the placement of commit 4d8099c lost 117 ps
against the repair's own estimate. All six failing endpoints were the wake
registers of the carrier streams (``u_clock_ctrl.tvalid_q``), whose data is
the OR of a carrier's two TVALIDs with the core reset::

   lu_ready$_DFF_P_/QN                57.7 (275.6,304.0)
   wire7443/Y                        223.9 (271.4,419.0) BUFx16f
   place7158/A                       383.2 (2.3,419.3)   BUFx6f
   _31059_/Y                         737.9 (3.0,74.5)    OA21x2
   wire7421/Y                        806.2 (3.0,77.0)    BUFx16f
   u_clock_ctrl.tvalid_q[3]/SI       963.6 (271.4,77.5)  slack -115.5

The OR gate sat beside the TVALID pins on the west edge and the register in
the strip, so one cycle crossed the 263 um partition twice. No row lies on a
partition, so the repair buffers that split those wires stood on the
partitions until legalization pulled them off, up to 124 um, to the two ends
of each wire. The 160 ps wires above are what was left. Only five top nets
cross a partition, and these were all of them.

The placement stage now moves each wake register and the gates ahead of it
to its pins after global placement, so the reset crosses once into the
register and the register's output crosses once, each with a whole cycle.
Timing after legalization then reads the repair's estimate again. The worst
paths left are inside the classifier, whose pipeline runs up and down the
strip.

The strip was sized on its total area at 53%, which left under 9 um of rows
beside the banks over two thirds of its height. It is now sized as the bank
column (bank and halo) beside a column that holds the top's cells at 53%
after 20% growth for repair, the trees and hold buffers::

   floorplan: strip 22.572 um wide, die 293.868 x 570.240 um

The global-route estimate at the end of placement then converged with no
overflow on any layer, with M3 at 24.8% and M7 at 18.9% of its resources.

Clock trees
-----------

The partition's abstract has an ideal clock, so its arcs start at its clk
pin, while its port registers sit about 680 ps behind that pin at SS on its
first tree. ``flow/top/partition_view.py`` writes a copy of each timing view
with that insertion added to the clock-to-output and hold arcs, taken from
the setup arcs and stated in the clock-tree-path arcs of clk, as a view
written after the tree would have it. The insertion is set once, in
``flow/top.mk`` (``PARTITION_INSERTION_SS`` 680 ps, ``PARTITION_INSERTION_FF``
440 ps), and the clock tree stage reads it back from the views. The FF figure
is an estimate, 0.65 of the SS one. Both go to 0 once the abstract comes from
the routed partition.

The tree stage (``flow/top/cts.tcl``) builds the trees with the banks' clock
pins disconnected, then:

- connects the four carrier gates to the clk port net beside the pin, so the
  partitions' trees start at the root;
- inserts a delay line of BUFx4 between the port net and the rest of the
  tree until the mean arrival at the top's registers equals the partitions'
  pin arrival plus 680 ps;
- clocks a copy of each carrier gate's enable register from the middle of
  that line, so the enable path and the path into the copy each get about
  half of the line as margin, while the original stays on the register tree
  for the classifier and the register file;
- builds an axi_clk line to the clk registers' mean;
- hangs each bank's clock pin on the clk leaf net driven nearest to it.

::

   delay line clk: 23 buffers of 24.2 ps, register mean 1134.1 ps against 1124.9 ps
   enable copies on clk_delay_4_net6382 at 559.5 ps, gates at 27.8 ps
   delay line axi_clk: 42 buffers of 24.4 ps, register mean 1147.9 ps against 1139.8 ps

The tree builder moved each carrier gate to its partition's pin, 245 um
from the root for carriers 0 and 3, which left 157 ps of wire between the
clk pin and the gates at FF. The stage now moves them back and buffers their
outputs instead.

After legalization and repair (``build/fortepiano_ifc/reports/cts_balance.txt``)::

   SS: top registers clk 1141.1 ps, axi_clk 1147.9 ps
   FF: top registers clk 685.5 ps, axi_clk 667.8 ps
   u_carrier1                           clk pin early 217.9 late 338.8 ps
   u_carrier3                           clk pin early 280.2 late 427.8 ps
   partition registers at SS: pin 399.5 + 680.0 ps

So the partition's registers land 33 to 122 ps ahead of the top's at SS.
The line was sized before legalization and the gates' output buffers, which
took the partitions' pins about 45 ps earlier. At FF the top's line scales
by 0.60 while the view assumes 0.65, so the partitions' registers land
about 100 ps after the top's there, and the stream inputs fail hold at FF
by up to 240 ps before repair.

Three misses are left after the stage's repair::

   SS: setup WNS -837.6 ps, TNS -10376.0 ps, hold WNS -360.5 ps
   FF: setup WNS -341.0 ps, TNS -2756.0 ps, hold WNS -197.1 ps
   clock buffers 954, hold buffers 5964, instances 35782

- The reset ports (-837.6 ps). Their input delay counts from the mean clock
  arrival, which is now 1.14 ns, while their bound of 941 ps ignores the
  capture clock's latency, so no placement can meet it. The constraint has
  to count the bound from the clock edge at the port, not from the mean.
  Commit 934ce4f takes the port budget off both resets, so that only the
  bound times them (sign-off's early run on the placed top passes sdc and
  constrained with it). The tree stage has not been run again since.
- The wake registers into the enable copies (-269.7 ps in ``clk``). The
  copies' data comes from the tap registers on the west edge, launched at
  the end of the line and captured in its middle, so the path gets only
  half a period. The enable's next-state logic has to be registered one
  cycle earlier on the register tree, so that the copy samples a register.
- Hold. Repair stopped at its buffer limit (``RSZ-0060``, 5,964 buffers)
  with 4,277 endpoints failing before it, worst on scan inputs in the
  classifier's queue (-414 ps at SS). Its cause was not found in this run.

Routing
-------

The partition's layer adjustments (0.55 on M2, 0.4 on M3) left the first
route of the tree database overflowing after 12 extra iterations, so the
top keeps the platform's 0.25 on every layer. Its first route then
converged after 9 extra iterations::

   M2              687950         61895            9.00%             0 /  0 /  0
   M3              834244        235232           28.20%             0 /  0 /  0
   M7              436044        104453           23.95%             0 /  0 /  0
   route first: setup SS -937.2 ps, hold SS -374.3 ps, hold FF -201.0 ps

One repair round followed on the route's parasitics. Its hold repair found
2,306 endpoints failing (-374 ps at SS, again on the classifier's queue scan
inputs); the round's second route had not finished when this record was
written, so the stage has no saved database yet.

The detailed route, final views, fill and GDS stages are written but were
not run in this session.

Figures
-------

Setup and hold in ps, at SS in ``func`` for placement and in the flow's
merged mode from the tree on. The worst setup from the tree on is the reset
bound, so the ``clk`` group is given too.

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - Setup WNS
     - TNS
     - clk WNS
     - Hold SS
     - Hold FF
     - Overflow
   * - placement, read back
     - 0bf9b31
     - -1.9
     - -1.9
     - -1.9
     - +14.2
     -
     - 0
   * - placement, global-route estimate
     - 0bf9b31
     - -66.6
     - -647
     - -66.6
     -
     -
     - 0
   * - clock tree with repair
     - 226bd33
     - -837.6
     - -10,376
     - -269.7
     - -360.5
     - -197.1
     -
   * - global route, first route
     - a145e3e
     - -937.2
     -
     -
     - -374.3
     - -201.0
     - 0

The die is 293.9 x 570.2 um with a strip of 22.6 um. The tree database holds
35,782 instances (954 clock buffers, 5,964 hold buffers). No DRC count
exists, since the detailed route was not run.

Not done or not checked
-----------------------

- The global route stage's repair round had not finished, and the detailed
  route, fill, final views and GDS stages are written but were not run, so
  there is no routed database, DRC count, SPEF or GDS.
- The reset bound, the enable copies' data path and hold, all described
  above, are open.
- The partition's FF insertion (440 ps) is an estimate, and the whole run
  rests on the placed abstract and on typical-only SRAM views.
- The scan chain check of ``flow/top/scan_chains.tcl`` would count the four
  enable copies, whose scan inputs take their own D, as unstitched flops. It
  was not rerun after the tree.
- No sign-off run, no flat timing and no scan shift simulation were run on
  these databases.
