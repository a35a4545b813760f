Integration notes
=================

``fortepiano_ifc`` is placed as one hard macro. Inside it the four copies of
the partition ``ifc_carrier`` stand in a column on the west edge, carrier 0
at the north, and a strip on the east edge holds the shared logic and the
eight result banks. The top of run record *Top clock stages with a slew
margin, and the whole run on them* (flow of 41a4348) has a die of 286.038 x 561.600 um on the
partitions of 700e9df (254.880 x 136.080 um each). Signals use
M1 to M7, and M8 and M9 carry power only. Every port and register is
described in :doc:`interface`. This page gives what the chip around the block
must provide.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/fortepiano_ifc/`` and ``build/handoff/ifc_carrier/``.
The chip needs the top's views. The partition's are there for flat timing of
the whole block and for a rebuild of the top. Each file is named after its
level, for example ``fortepiano_ifc.gds`` or ``ifc_carrier_ss.lib``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Written by
   * - layout
     - ``LEVEL.gds``
     - ``flow/gds.sh``, copied
   * - database
     - ``LEVEL.odb``
     - the final stage of each level (``finish.tcl``), copied
   * - netlist
     - ``LEVEL.v``
     - the final stage, copied
   * - parasitics
     - ``LEVEL.spef``
     - the final stage, copied
   * - abstract
     - ``LEVEL.lef``
     - ``flow/carrier/abstract.tcl`` (copied) and ``flow/top/abstract.tcl``
   * - timing
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - the same two scripts
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``flow/handoff_sdc.tcl``

The partition's views are the same files that the top is built on, so they
are copied. The top's abstract and both levels' constraints are written only
for the hand-off. The top's GDS contains the partition's.

The kit has one set of extraction rules, so one SPEF serves every corner. The
Liberty corners are the kit's: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C
and FF at 0.77 V and 0 C. The SRAM views are typical only, so the delay of a
path through an SRAM is an estimate at SS and FF. The Liberty views hold
timing only. Power is given in the power reports of the run records.

Each Liberty view is written in an OpenROAD session of its own with one
corner loaded, because with several corners loaded the fast view took the
slow corner's clock-to-output. The views are written from the final database
with its SPEF and the clock tree propagated, so every arc counts from the
``clk`` pin and includes the insertion delay. For example, the clock-to-output
of ``lu_rsp_valid`` into the smallest load is 992.7 ps at SS, 728.1 ps at TT
and 573.3 ps at FF. The constraints they are written from set no driving
cell, load or port budget (``TIMING_VIEW=1`` in the SDC), because
``write_timing_model`` adds the driver's delay to every arc and the view
writer times the ports from the clock edge itself.

``write_timing_model`` times the block with its derates set aside and in the
late analysis only. The top derates the view's clock-to-output arcs again,
but it cannot see that the block's early path also runs on the smaller pin
capacitances of the kit's capacitance ranges, and it puts no derate on the
view's setup and hold checks. On its own, the model therefore read hold at
SS 24 ps too well on average out of the partitions and 34 ps into them, and
setup into them 38 ps too well. The partition's views are written by
``flow/timing_view.tcl``, which keeps the model's pins and arcs and reworks
them in the same session:

- Each clocked output gets a second, early arc from the block's min
  analysis. OpenSTA takes the earlier arc for hold and the later one for
  setup. The early arc carries ``sdf_cond : "early"`` only so that OpenSTA
  keeps the two arcs apart, since it merges arcs that match in pins, type
  and condition.
- Each input's setup and hold margin is the block's own slack with its
  derates on, timed from the ideal clock edge without uncertainty.
- Clock-to-output arcs are tables over the slew at ``clk`` and the load, and
  checks are tables over the clock and the data slew, from 0 to 160 ps and
  0 to 320 ps. The top's slews at the partition's pins moved these paths by
  5 to 25 ps at SS.
- Output slews are the port's rather than the driver's, and every input
  carries the early and late capacitance of its load.

Both arcs of an output are written without the block's derates, since the
top applies its own. A path from an SRAM to an output would then take 5% on
the SRAM's share rather than 10%, and the writer would have to divide the
derates out instead. No output of the partition has such a path today.

Beside each Liberty view the writer also puts the mean clock arrival of the
partition's registers, counted from ``clk`` midway between early and late
arrival as the SDC counts a mean (``ifc_carrier_ss_clock.txt``). On the
noise-test layout it is 496.8 ps at SS and 317.0 ps at FF. The view's
clock-tree-path arcs give only the earliest and latest register (427.8 and
645.6 ps at SS), whose midpoint lies 39.9 ps after the mean. The top builds
its own registers to the partition pin's arrival plus this mean, because
both levels count their port budgets from their own mean. The file is used
by the top's flow and is not handed off.

Timed on these views, the worst path across the partitions' edges into each
top endpoint and through each partition input agreed with flat timing of the
layouts of 6f30a9b and 3ef415b within 5 ps at SS and FF, in setup and in
hold, except the two setup paths from ``pwr_sleep_ack`` of
carriers 1 and 2 at FF, which read 6.0 and 7.4 ps too well. That output
drives 24 fF of the block's own wire, and the top's load sits behind that
wire's resistance, which a table over the lumped load cannot hold. The top's
own views are still written by ``write_timing_model`` alone, since the view
writer takes one clock and the top has two, so hold and input setup at the
top's pins still read too well on them, by an amount not yet measured.

The SDC of a mode is written by ``write_sdc`` once the project's SDC has been
read on the final database, with both corners and the SPEF loaded. It holds
numbers only, so it can be read without the sign-off tool. Times are in ps
and capacitances in fF. The port budgets count from the clock pin of the
register nearest the block's mean clock arrival (``-reference_pin``), so they
follow the block's clock tree in the chip's timing too. The lookup delays
carry that register's offset from the mean as well (Lookup port). Each
exception keeps its reason as a comment. The flow's own ``final.sdc`` is the
func mode written before extraction, and picks another reference register,
so it is not handed off.

Hand-off files
--------------

``make handoff`` builds every file below, and ``make handoff-top`` or
``make handoff-carrier`` the files of one level. It needs the final database
of each level and builds it first if it is missing or out of date. Each
folder also gets ``manifest.txt``, which lists every file with its sha256 and
its size in bytes.

.. list-table::
   :header-rows: 1

   * - ``build/handoff/fortepiano_ifc/``
     - ``build/handoff/ifc_carrier/``
     - Contents
   * - ``fortepiano_ifc.gds``
     - ``ifc_carrier.gds``
     - layout, with the kit's cells merged in
   * - ``fortepiano_ifc.odb``
     - ``ifc_carrier.odb``
     - OpenROAD database
   * - ``fortepiano_ifc.v``
     - ``ifc_carrier.v``
     - gate netlist, with fill, taps and decaps
   * - ``fortepiano_ifc.spef``
     - ``ifc_carrier.spef``
     - parasitics for every corner
   * - ``fortepiano_ifc.lef``
     - ``ifc_carrier.lef``
     - abstract with pins, supply straps and obstructions
   * - ``fortepiano_ifc_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``ifc_carrier_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Liberty timing at SS, TT and FF
   * - ``fortepiano_ifc_func.sdc``
     - ``ifc_carrier_func.sdc``
     - constraints in functional mode and launch-on-capture
   * - ``fortepiano_ifc_shift.sdc``
     - ``ifc_carrier_shift.sdc``
     - constraints in scan shift
   * - ``manifest.txt``
     - ``manifest.txt``
     - sha256 and size of each file

``make view-timing`` checks the views in use. It times the top on the
partition's Liberty views at SS and FF, times the same paths again flat with
both netlists and each copy's SPEF, and reads the top's hand-off SDC in a
session of its own.

Pins and budgets
----------------

Each carrier's streams (``ccC_*``) enter on the west edge at the rows of
their own partition. The lookup port sits in a 24 um band at mid-height on
the east edge, around ``clk`` and ``rst_n``. AXI4-Lite, ``axi_clk``,
``axi_rst_n``, every ``scan_in`` and ``scan_out[8]`` are on the north edge
over the strip, and ``scan_en`` with ``scan_out[0]`` to ``scan_out[7]`` on
the south edge.

Every input goes straight to a register beside its pin, and every output
leaves one. A budget is the part of the cycle that belongs to the logic
outside the block. It is counted from the clock edge at the boundary, that is
the mean arrival of the port's clock at the block's port registers. Sign-off
holds every port register within 47 ps (5% of the period) of that mean.
The top of 41a4348 reads 34.8 ps at worst. The minimum delay outside is 0 for every port.
The block keeps the rest of the cycle less its 28 ps setup uncertainty:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Period (ps)
     - Outside, in and out (ps)
     - Left to the block (ps)
   * - ``ccC_*`` (carrier streams)
     - ``clk``
     - 941
     - 380
     - 533
   * - ``lu_*`` (lookup)
     - ``clk``
     - 941
     - 610
     - 303
   * - ``s_axil_*`` (AXI4-Lite)
     - ``axi_clk``
     - 1,882
     - 750
     - 1,104
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` in ``func``
     - ``clk``
     - 941
     - 380
     - 533
   * - ``scan_in[8]``, ``scan_out[8]`` in ``func``
     - ``axi_clk``
     - 1,882
     - 380
     - 1,474
   * - every port in ``shift``
     - both
     - 10,000
     - 4,000
     - 5,972

Inputs are timed with a BUFx4 driver (``BUFx4_ASAP7_75t_R``) and outputs with
a 10 fF load, so a stronger driver or a lighter load only helps. The resets
take no budget, since they have no clock outside. Each must reach its first
synchronizer stage within 941 ps of the pin, counted without clock latency,
and takes no hold check.

Stream inputs across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream inputs pass one port buffer at the top and go straight to the
partition's pins, so their port registers are inside the partitions. The top
also taps both TVALIDs for the wake-up, and the residual TVALID, TLAST, TUSER
and the partition's residual TREADY for the configuration snapshot. Each
tapped net crosses the channel below its partition in one wire from a strong
buffer at the west mouth to its registers at the strip's end of the channel,
so these loads add one buffer input at the pin. The top
counts their 380 ps from the mean arrival at its own registers, since a
partition's view has no registers to count from, and the partition counts
the same 380 ps from its own mean. The two only agree when the top's
registers are clocked together with the partition's, and even then the top
adds a few things that the partition alone does not see:

- the top derates its whole clock path late up to its reference register
  and early up to the partition's ``clk`` pin, because the two paths share
  nothing but the ``clk`` port, while the partition has already derated its
  own reference late from its pin inward,
- the port buffer and the wire to the partition's pin.

For example, ``chn_tvalid`` of carrier 3 holds +15.2 ps of setup at SS in the
partition's final database and -135.3 ps at the top routed on its views
(run record *Stream and lookup budgets on the routed top*):

.. list-table::
   :header-rows: 1

   * - Part
     - Setup at SS (ps)
   * - partition alone, 380 ps from its own mean
     - +15.2
   * - top's registers clocked after the partition's (top mean 859.0 ps,
       partition pin 260.2 ps at its midpoint plus 496.8 ps inside)
     - -102.0
   * - top's reference register derated late (914.0 against 859.0 ps)
     - -55.0
   * - partition pin derated early (241.3 against 260.2 ps)
     - -18.9
   * - late derate that the partition already takes on its own reference
       (568.9 against its mean of 527.9 ps)
     - +41.0
   * - port buffer and wire at the top
     - -21.1
   * - slews and the view's tables
     - +5.6
   * - at the top
     - -135.3

Every stream input of every carrier loses the same way, by 126 to 161 ps,
because the cause is the clock and not the logic behind the pin. Take away
each carrier's skew between the levels and the loss is 41 to 59 ps, within
3 ps of the same figure on all four carriers (worst on ``res_tlast`` and
``res_tuser``). The top's delay line can only be set to within half a stage,
12.8 ps at SS, of the partition's registers, so the partition times its
stream inputs with 460 ps of input delay in ``func``, which covers 59 ps plus
that half stage with 8 ps to spare. Their minimum input delay stays 0. At FF
the top reads +63 to +95 ps of hold on these pins, and a balanced top would
still leave +25 ps or more. The other partition inputs come from the top's
registers and would hold +22 ps or more at the top without the skew, and the
TREADY outputs hold +321 ps or more of setup there, so every other pin keeps
380 ps.

The skew between the levels does not belong in the partition's budget. On
this top it comes from the way the tree stage sets its target for the top's
registers, which is the partition pin's late arrival plus the view's
insertion:

.. list-table::
   :header-rows: 1

   * - Cause
     - At SS (ps)
   * - the view states the midpoint of its earliest and latest register
       (536.7 ps), not their mean (496.8 ps)
     - 39.9
   * - the pin is counted at its late arrival, not its midpoint
     - 19.5
   * - the top's registers after the line trim, against its target
     - 4.7
   * - the top's registers after the route, against the tree
     - 29.5
   * - the pins after the route
     - 0.7
   * - average of the four carriers
     - 94.4

Carrier 3's pin is 7.6 ps earlier than the average, which gives its 102.0 ps.
At FF the same skew is 37.8 ps. The tree stage has to build the top's
registers to the pin's midpoint plus the partition's register mean, and
leave room for what the route adds. Until it does, every partition input
misses setup at SS on the top of record 19: the stream inputs by up to
135.3 ps, ``cfg_*`` by 39.1 ps, ``rst_n`` by 36.8 ps and the scan inputs in
``func`` by 77.0 ps. The same skew costs hold on the partitions' outputs
(``mom_data`` at -20.7 ps at SS), which a balanced top would gain back, while
the partitions' ``sts_*`` outputs of carrier 3 (+29.8 ps of setup at SS)
would then need repair at the top.

In the partition's final database the tighter budget leaves these misses at
SS, with hold at FF unchanged:

.. list-table::
   :header-rows: 1

   * - Input
     - Setup at 380 ps
     - Setup at 460 ps
     - Endpoints below 0
   * - ``chn_tvalid``
     - +15.2
     - -64.8
     - ``pwr_sleep_ack``, the data registers' clock gate (-31.7),
       ``chn_tready`` (-21.2)
   * - ``res_tvalid``
     - +22.1
     - -57.9
     - ``pwr_sleep_ack``
   * - ``chn_tdata``
     - +40.8
     - -39.2
     - 8 of 96 data registers
   * - ``chn_tlast``
     - +51.8
     - -28.2
     - ``chn_tready``
   * - ``res_tdata``, ``res_tlast``, ``res_tuser``
     - +84.9, +151.7, +143.5
     - +4.9, +71.7, +63.5
     -

The data registers' paths carry up to ten hold buffers (about 340 ps at SS)
for hold at FF, which is +37 ps or more at the pin, so repair can take out
two of them on each failing bit. The clock gate and ``chn_tready`` need a
stronger ``NOR2`` in front of the gate's enable and the hold buffer at the
pin removed, which costs about 9 ps of the 46 ps of hold at FF. The
acknowledge is the hard one. Both TVALIDs enter the seven-term AND of
``pwr_sleep_ack`` at its far end, four gates from the flop, and three hold
buffers that the other paths into the tree needed sit behind them (about
180 ps of gates and 78 ps of buffers at SS). Repair cannot recover 65 ps
there, so the RTL now lets the pins meet only the last gate. The other five
terms are registered one cycle ahead in ``sleep_idle_q``, and the
acknowledge register takes it with the beats taken in that cycle
(``res_valid_q`` and ``chn_valid_q``) and the two pins. The acknowledge then
follows idle one cycle later, which the sleep handshake allows, since the
specification orders its steps but gives no latency. On the synthesized
netlist with ideal clocks and wires the pins now pass an ``OR4`` and an
inverter (52 ps at SS) where they passed four gates (129 ps). That gains
77 ps of setup at SS, more than the 64.8 ps missed on the final database,
but hold at FF on the pins falls by 24 ps, so repair will keep or add hold
buffers there and take some of the gain back. No layout has been run with
the change, and the bench's sleep run does not yet put a TVALID into a
handshake between slots (run record Sleep acknowledge behind one gate).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Source
   * - ``clk``
     - 941 ps (1.0625 GHz)
     - east edge, mid-height
     - the chip's core clock
   * - ``axi_clk``
     - 1,882 ps (531.25 MHz)
     - north edge
     - ``clk`` divided by two outside the block

``axi_clk`` must be made from ``clk`` by a divider outside the block, so that
every rising edge of ``axi_clk`` coincides at the pins with every second
rising edge of ``clk``. The testbench drives it that way with a 50% duty
cycle. The block creates both clocks on their pins and times every path
between them as synchronous, because the register file in ``axi_clk`` drives
the carrier enables and the configuration that the ``clk`` logic reads, with
one ``clk`` cycle for the path. No allowance is made for skew between the two pins
beyond the 28 ps setup and 8 ps hold uncertainty that every path carries, so
the chip's tree must balance the two pins against each other, and any skew
between them comes out of that margin.

The AXI4-Lite port is timed against ``axi_clk`` at the boundary. The AXI
master must therefore run on ``axi_clk``, or on ``clk`` with its transfers
qualified to the ``axi_clk`` phase, so that its outputs change only after a
rising edge of ``axi_clk``. In scan shift both clocks run at 10 ns.

The block's clocks at the top of 41a4348 reach a slew of 57.0 ps at TT at
worst, against 60 ps. Their timing rests on the result banks' typical-only
views, so it is an estimate.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 4 ``clk`` cycles
     - partitions, classifier, lookup pipeline and the result banks' flags,
       while the register file keeps its contents
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - register file, so every carrier enable falls and every carrier is
       reset and then put to sleep

Both resets are active low and may assert at any time, in either order or
together. Each enters a two-flop synchronizer in its own clock, and the
minimum lengths cover it. From the third ``clk`` edge after ``rst_n`` falls,
the stream TREADYs are low until the carriers' own resets end, 16 cycles after
the release at the earliest. ``lu_ready`` is low while the core reset is
active, from the third ``clk`` edge that samples ``rst_n`` low to the third
that samples it high, and every lookup answers zero until a slot completes.
The AXI4-Lite READY and
VALID outputs are low while ``axi_rst_n`` is asserted, from the third
``axi_clk`` edge that samples it low. A
source may offer a beat, a lookup or a register access in the first cycle
after either release, and it is held off until the logic behind it is ready.
Neither the SRAMs nor any pointer is cleared, so no SRAM needs
initialization.

The testbench applies both resets at these lengths from a random start, in
the three orders together, ``axi_rst_n`` then ``rst_n``, and ``rst_n`` then
``axi_rst_n``, each with an access waiting at the release and clean slots
after it (:doc:`verification`, Resets from a random start).

Lookup port
-----------

A request is taken when ``lu_req_valid`` and ``lu_ready`` are high at a
rising edge of ``clk``. A request taken at the edge that ends cycle t is
answered in cycle t+4, when ``lu_rsp_valid`` is high for that one cycle and
``lu_rsp_data`` holds the 34-bit word, or zero where no valid result exists.
In every other cycle ``lu_rsp_data`` is zero. One request can be taken every
cycle, and ``lu_ready`` is low only while the core is in reset. For example,
a detector that asserts a request in cycle 10 and finds ``lu_ready`` high
reads the word in cycle 14, with no handshake on the response.

The detector spends most of its cycle on its own address logic, so the port
gives it 610 ps of the 941 ps each way. The request and response registers sit
beside the pins on the east edge, next to the bank column.

The request inputs have the least room of any port. Their budget counts
from the mean clock arrival at the top's registers like every other (Pins
and budgets), but not from a reference register nearest that mean. Such a
register shares the ``clk`` port, the delay line and the first tree levels
with the request registers, and OpenSTA gives a launch from an input delay's
reference pin no reconvergence credit, so the shared part was counted both
ways, 56.6 ps at SS and 42.6 ps at FF on the top routed on the noise-test
partition. Hold at FF then asked for more delay than setup at SS could
spare, and the ECO's hold repair stopped with RSZ-0064 (run record *Top on
the noise-test partition's final views*). The detector's clock does not pass
through the block's delay line either, so the lookup budgets count from the
mean arrival itself.

With one corner loaded, as at sign-off, the SDC gives the delays as numbers:

.. list-table::
   :header-rows: 1

   * - Delay
     - Inputs
     - Outputs
   * - ``-max``
     - 610 ps plus the mean
     - 610 ps less the mean
   * - ``-min``
     - the mean
     - minus the mean

The flow loads SS and FF together, and one number cannot serve both, since
the two means lie about 300 ps apart (738.8 and 434.1 ps at global route on
the noise-test views). There the SDC keeps the reference register and moves
each delay by that register's offset from the mean, taken at its late
arrival at SS for ``-max`` and at its early arrival at FF for ``-min``. For
example, on the routed top the reference's late arrival at SS lay 56.3 ps
after the mean, so the inputs' ``-max`` came out at 553.7 ps from that
register. Setup at SS and hold at FF then count from the mean exactly, in
the flow as at sign-off. Setup at FF and hold at SS differ between the two
by the change of that offset from one corner to the other, 20 to 23 ps. The
flow reads the inputs' hold at SS and the outputs' setup at FF that much too
low, and the inputs' setup at FF and the outputs' hold at SS that much too
high, so sign-off has the last word on those four. The hand-off SDC is
written with both corners loaded and carries the second form, with a note
above the lookup lines. The mean and the offset are measured as the SDC is
read, so every stage that repairs or reports reads it again on its own
wires.

Left free, the placer drew the two registers of ``lu_req_carrier``
(``u_lookup.bank[1]`` and ``bank[2]``) towards the bank decode, 180 um north
of the pins, where the tree clocked them 27 ps before the mean after global
route. The placement stage therefore holds every request register west of
the bank column at its pin's height through global placement. The request
paths are then short, and hold at FF rather than setup at SS is their closer
check, which hold repair can mend from the setup that is left.

At global route on the noise-test partition's final views (run record *Top
lookup budgets and the M6 short at a partition edge*), in ps:

.. list-table::
   :header-rows: 1

   * - Check
     - Flow, SS and FF loaded
     - One corner a session
   * - request inputs, setup at SS
     - +87.7
     - +87.7
   * - request inputs, hold at FF
     - +4.6
     - +4.6
   * - request inputs, hold at SS
     - +17.0
     - +40.3
   * - request inputs, setup at FF
     - +214.0
     - +194.3
   * - response outputs, setup at SS
     - +23.3
     - +23.3
   * - response outputs, hold at FF
     - +35.7
     - +35.7
   * - response outputs, hold at SS
     - +87.7
     - +64.4
   * - response outputs, setup at FF
     - +127.9
     - +147.5

These figures rest on the banks' typical-only views and are estimates.

Supply and bumps
----------------

The block is fed through bumps over its whole area. VDD bumps stand every
50 um in x and y, and VSS bumps on the same array shifted by 25 um in x and
in y. The array is centred on the die. Each bump lands on a 16 um pad on its
own rail's M9 strap, drawn as a mesh of five 1.6 um M9 lines each way at a
3.6 um pitch, because the PDK allows M9 at most 2 um wide. The die of
41a4348 holds 66 VDD and 55 VSS bumps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Straps
   * - M9
     - power
     - 1.9 um, 50 um pitch, each on its rail's column of bumps
   * - M8
     - power
     - 1.9 um, 6.25 um pitch (an eighth of the bump pitch)
   * - M7
     - power and signals
     - 0.416 um, 5.4 um pitch, crossing every partition's M6 straps
   * - M5, M6
     - power and signals
     - 5.4 um pitch, in the east strip

The drop limit of 3% per rail at 1.25 times full-load power is 2.4% at full
load. The block takes 1.6% of it from the bumps to the partitions' pins and
0.8% inside a partition. The drop is judged from the bumps inward, so the
block's figures take the supply at each bump as ideal, and whatever the
package and the chip lose before the bumps comes on top. Sign-off reads 1.26% on VDD and
1.42% on VSS at the top fed at its bumps (41a4348), and 0.428% and 0.459%
in the partition (700e9df). Both figures rest on
the SRAMs' typical-only power and are estimates. At full load the standard
cells draw 47.9 mW, from sign-off's simulated activity of the final netlists
of 6538b76 and 16cc083 at SS without glitches (run record *Power ratios on
simulated activity*). The specification adds 2.0 mW for each enabled 256x128 and
0.6 mW for each enabled 256x34.

Scan
----

At-speed test is launch-on-capture. ``scan_en`` is a static net, high in
shift at 10 ns and low in functional mode and in capture, which uses the
functional paths at speed. It is never registered inside the block, and it
is the test enable of every clock gate, so every gate opens in shift and
follows its functional enable in capture.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Path
     - Length
   * - 0 to 7
     - ``clk``
     - ``scan_in[i]`` on the north edge, chain i of carriers 0, 1, 2 and 3,
       then band i of the top's own ``clk`` flops from the south, to
       ``scan_out[i]`` on the south edge; chains 1 to 7 enter their band
       through one flop of band 0 beside carrier 3's lockup latch, so that
       the latch's half-cycle path is short
     - 1,702 to 1,703 flops in each partition (700e9df), 7,291 to 7,295
       in all on the top of 41a4348
   * - 8
     - ``axi_clk``
     - every ``axi_clk`` flop, both pins on the north edge
     - 219 flops on the top of 41a4348

``scan_en`` changes only while the clocks are stopped, and the next clock
edge must come at least 20 ns later. From its pin to the last clock-gate
test enable it takes 13.9 ns at SS and 8.8 ns at FF on the top of 41a4348,
through a chain of about 40 buffers that the flow's repair built. Flat
timing bounds its paths at those 20 ns, and the launch-on-capture testbench
fails on an edge that comes sooner.

The scan flops (SDFH) have only an inverted output, so the chains invert, and
the shift simulation reports each chain's parity along with its length.
Where a chain leaves a partition it passes a lockup latch (DLLx1) on the
top's ungated ``clk``, 32 in all, one behind each of each carrier's eight
``scan_out`` pins. No chain ends on a synchronizer's first stage.

The shift simulation passes on the partition's final netlist of 700e9df (8
chains of 1,702 to 1,703 flops, 1,959 cycles) and on the final netlist of
the top of 41a4348, whose chains 0 to 7 hold 7,291 to 7,295 flops and chain 8
holds 219 (7,552 cycles at 10 ns).

One launch-on-capture pattern has been simulated on the final netlists of the
partition of 6f30a9b and the top of 3ef415b (run record *Launch-on-capture
pattern on the final netlists*), and again on the partition of 700e9df and the
tops of 14ea28c and 41a4348. Capture with ``scan_en`` low clocks only the
flops whose gates are enabled, and the captured state agrees with the one
worked out from the kit's Liberty functions at both levels. On the partition
it also agrees with a run on OpenSTA's SS delays. No transition-fault coverage
has been measured, because the installed ATPG does not finish at this size.

Open items
----------

The block is not signed off. These rows stand open in the project's pending
list:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - partition mutants
     - 25 of 30 caught against 26
     - of the five survivors, two are proved equivalent by the project's own
       proofs and three are argued equivalent, so no test can show them at
       the ports
   * - levels
     - needs a partition run that ends in SIGNOFF PASS
     - the partition is open on its mutant draw alone
   * - launch-on-capture
     - the top's pattern runs without delays only
     - a delay-annotated run of the top did not finish in 4 h 45 min
   * - sleep handshake
     - the monitor at the partition's ports runs outside sign-off, on the
       RTL and on the final netlists without delays
     - sign-off's bench may not reach inside the design

Figures at the top are estimates, since the result banks have typical-only
views.
