Top lookup budgets and the M6 short at a partition edge
=======================================================

The ECO of :doc:`19_top_on_noise_partition` left hold at FF on the lookup
request inputs, which repair could not mend (RSZ-0064), and one M6 short at
the east edge of ``u_carrier2``. Both were taken up on that top's own inputs:
its netlist, floorplan and scan chains, and the final views of the
noise-test partition. The tree and global-route stages ran on 4 threads four
times: from the same scan-chain database with main's flow (06dc167), with
the new budgets and edge band, and with a tree-stage fix that was dropped,
and from a new placement with every change.
The short was judged on the detailed route of that top. The banks have
typical-only views, so every figure is an estimate.

Lookup budgets
--------------

The lookup budgets counted from a reference register nearest the mean clock
arrival. Its clock shares the ``clk`` port, the delay line and the first tree
levels with the request registers, and OpenSTA gives a launch from an input
delay's reference pin no reconvergence credit, so that shared part was
counted twice. Timed one corner a session on sign-off's own parasitics of the
ECO'd top, the request inputs read -59.5 ps of setup at SS on
``u_lookup.bank[1]`` and -12.3 ps of hold at FF on ``request_valid_q``, the
figure the ECO stopped at.

The SDC now counts these budgets from the mean itself. With one corner
loaded, as at sign-off, the delays are numbers, 610 ps plus the mean and the
mean for the inputs, and the same with the other sign for the outputs. With
SS and FF loaded, as in the flow, one number cannot serve two means about
300 ps apart, so the reference register stays and each delay moves by its
offset from the mean, at its late arrival at SS for ``-max`` and its early
arrival at FF for ``-min``. From the hand-off SDC written on the ECO'd top::

   # The lookup budgets count from the mean clock arrival itself. ...
   set_input_delay 33.059 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_classifier.queue_entry[8][76]$_DFF_P_/CLK}] [get_ports {lu_req_carrier[0]}]
   set_input_delay 553.734 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_classifier.queue_entry[8][76]$_DFF_P_/CLK}] [get_ports {lu_req_carrier[0]}]

Both forms take their numbers as the SDC is read. The global-route stage read
it once, before any wire, so its reference register for every budget sat
28 ps early on the route. The stream inputs of that stage read -19.8 ps at SS,
and -47.8 ps with the SDC read on the route. The stage now reads the SDC again
after each route, as the ECO and final stages did already.
``scripts/edge_slack.tcl`` reads it after the parasitics and loads one corner
with ``CORNER=SS`` or ``FF``.

Request registers
-----------------

Global placement had put the two registers of ``lu_req_carrier``
(``u_lookup.bank[1]`` and ``bank[2]``) beside the bank decode at
y = 463 um, 180 um north of the pins, on a leaf that the tree clocked 14 ps
before the mean and the route 27 ps before it. They held the worst request
setup, and sign-off's port skew check on the ECO'd top failed on them::

   fail port_skew/func/SS/clk: 0.056427 ns (at most 0.04705), u_lookup.bank[1]$_DFF_P_/CLK at 0.802, mean 0.8584; 3 of 56 port registers over

A first fix in the tree stage gave every request register that was clocked
before the mean BUFx2 cells on its own clock pin. Ten of the eleven were a
few ps early, so all of them moved later, and at global route setup rose from
+17.5 to +33.6 ps at SS while hold at FF fell from +28.5 to +9.8 ps. It was
dropped. The placement stage now holds every request register west of the
bank column at its pin's height through global placement, as it holds the
wake taps. At global route the eleven stand from 4.4 ps before to 9.2 ps
after the mean at SS, and hold at FF, not setup at SS, is their closer check.

M6 short
--------

The router's last report, the same after the ECO::

   violation type: Short
       srcs: inst:u_carrier2 net:net5180
       bbox = (261.3010, 269.2480) - (261.3600, 269.2800) on Layer M6

``net5180`` runs from a placement buffer at (265.7, 320.1) to a wire buffer at
(266.0, 250.7). Its guides go down M5 and M7 in the routing-cell column from
261.06 to 261.63 um, which straddles the partition's east edge at 261.36 um.
The router took the M7 track at 261.328 um, 32 nm inside the edge, and came
down to M6 there. The M6 landing of a VIA67 reaches 27 nm each side of the
cut, so it began at 261.301 um, inside the partition's M6 obstruction, which
the abstract draws up to the edge. No pin was involved (the nearest,
``mom_data[9]``, is on M4), nor a top strap, since the top's M5 and M6
straps begin at 261.60 um or further east. The column has M7 over its whole width, but M6
only east of the edge, and the router had no legal landing under the tracks
over the partition.

The global-route stage now blocks M7 along every partition edge that the M6
obstruction reaches, from 0.6 um inside, more than one routing cell, to
0.06 um outside, where a landing keeps one M6 spacing (32 nm) from the
obstruction. On the routed top only ``net5180`` had wire there. With the band
added to that database, the net's wire taken out and the global route made
incremental, the whole detailed route ran again on 4 threads in 22.8 minutes
at 11.7 GB: 26 violations after the first iteration, 1 after the second and
none after the third. The net now comes down at 261.520 um.

Results
-------

Each figure was read with ``scripts/edge_slack.tcl`` on the global route's own
parasitics, with SS and FF loaded as in the flow (setup at SS, hold at FF).
The first run reproduces :doc:`19_top_tree_target` at the tree (4,120 hold
buffers, the same balance report), but reads the SDC after the wires, so its
figures differ from that record's. The third run was placed again, so its
figures outside the lookup port also carry a new placement and tree. The
first two runs differ elsewhere through repair at the tree and the global
route, which saw other lookup budgets, and through the band.

.. list-table::
   :header-rows: 1

   * - Group (ps)
     - Main's flow
     - Budgets and band
     - Every change, placed again
   * - lookup inputs, setup SS / hold FF
     - -19.3 / +4.4
     - +17.5 / +28.5
     - +87.7 / +4.6
   * - lookup outputs, setup SS / hold FF
     - +107.4 / +55.0
     - +50.8 / +27.6
     - +23.3 / +35.7
   * - stream inputs, setup SS / hold FF
     - -44.1 / +11.3
     - -47.8 / +14.7
     - -22.3 / +5.7
   * - ``cfg_*``, setup SS / hold FF
     - +10.2 / +72.7
     - +7.5 / +73.8
     - -2.3 / +56.5
   * - ``scan_in``, ``scan_en``, setup SS / hold FF
     - -14.8 / +47.1
     - -18.3 / +51.4
     - -2.4 / +39.8
   * - ``sts_*``, setup SS / hold FF
     - -1.1 / +56.1
     - +37.5 / +51.5
     - +41.0 / +71.6
   * - skew between the levels, SS / FF
     - -1.8 / -21.4
     - +1.6 / -19.3
     - -17.5 / -29.5
   * - whole top, setup SS / hold FF
     - -44.1 / +4.4
     - -47.8 / +1.5
     - -22.3 / +2.7
   * - stage summary, setup SS / hold FF
     - -19.2 / -10.7
     - -19.8 / -2.4
     - -22.3 / +2.7
   * - overflow (extra iterations)
     - 0 (33)
     - 0 (34)
     - 0 (40)

With every change, the flow's reading and a reading of one corner a session
agree on the lookup port's setup at SS and hold at FF (+87.7 and +4.6 ps on
the inputs, +23.3 and +35.7 ps on the outputs). The other checks differ by
20 to 23 ps: the inputs' hold at SS reads +17.0 against +40.3 ps, their setup
at FF +214.0 against +194.3 ps, the outputs' hold at SS +87.7 against
+64.4 ps and their setup at FF +127.9 against +147.5 ps. The outputs lose the
55 ps that the reference register had credited them, and on the ECO'd top,
timed one corner a session on sign-off's parasitics, they read -29.5 ps of
setup at SS (``lu_rsp_data[33]``) where the old SDC read +25.3 ps. The
request inputs there read -4.7 ps of setup at SS and +20.8 ps of hold at FF.

Near the partitions' east edges the band took the M7 guides in the column
that straddles the edge from 723 to 610 (at most 4 and 3 nets in a cell) on
the same placement, and left M5 and M6 there within 6%. Sign-off's timing
run on the ECO'd top with the new SDC passed its ``sdc`` check (23 of 23),
so it reads the numbers as budgets from the mean.

Not run
-------

- The new layout was not routed in detail, extracted or taken through the
  ECO, so the request inputs' hold of +4.6 ps at FF after global route is not
  yet mended and the band is not seen on its own route.
- The band's detailed route ran on the old top's global route with one net
  rerouted, not on a global route made with the band.
- Sign-off's timing ran only on the ECO'd top, where it also fails the stream
  inputs (-135.9 ps, pending), the lookup outputs (-29.5 ps) and the port
  skew of the two request registers above. ``make handoff`` and
  ``make view-timing`` did not run. The hand-off SDC was written once from
  the ECO'd top to check its notes.
- The partition's register means beside its views (496.8 and 317.0 ps) were
  taken from :doc:`19_top_tree_target`, not written again.
- CI did not run on these commits.
