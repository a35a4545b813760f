Top ECO on the routed database
==============================

The top of :doc:`14_top_on_new_views` (16cc083, partition views of 6538b76)
missed sign-off on setup, hold, two slew pins, the clocks and two M4 markers
after its ECO stage, which could only swap flavours. A trial ECO stage
(``flow/top/eco.tcl`` on branch ``top-eco``, commits 73ca9d9 and 244a81a)
edits the routed database and routes the changed nets again, so it can add,
move and resize cells. Its edits name instances and nets of that one
database (repair buffers such as ``wire14575``, the tap gate ``_30764_``),
so a top built again, as the new partition netlist of
:doc:`16_partition_adders` requires, could not run it. The flow on main
keeps the flavour ECO, and the causes found here are to be fixed in the
placement and tree stages, where the objects can be found by query. The banks have
typical-only views, so every timing figure here is an estimate.

The stage
---------

The stage reads ``7_detail_route.odb`` with its SPEF at SS and FF, removes
the fillers and opens an incremental global route. It then makes the edits
below, swaps flavours as before (SLVT on setup paths, RVT on hold paths with
setup to spare), repairs hold with buffers, and legalizes with every
unchanged cell locked. The wires of every net whose pins changed or moved
are destroyed, the incremental global route is closed, and the detailed
route, fill and ``global_connect`` follow. ``8_eco.odb`` is written as
before, so ``finish.tcl`` and the GDS are unchanged.

We ran it through make on 6 threads, with the routed top, its SPEF, the
partition views and the partition's GDS marked old::

   nice make THREADS=6 -o build/fortepiano_ifc/7_detail_route.odb \
     -o build/fortepiano_ifc/7_detail_route.spef \
     -o build/fortepiano_ifc/partition/ifc_carrier_ss.lib \
     -o build/fortepiano_ifc/partition/ifc_carrier_ff.lib \
     -o build/ifc_carrier/abstract/ifc_carrier.lef \
     -o build/ifc_carrier/abstract/ifc_carrier_ss.lib \
     -o build/ifc_carrier/abstract/ifc_carrier_ff.lib \
     -o build/ifc_carrier/final.gds \
     build/fortepiano_ifc/final.odb build/fortepiano_ifc/final.gds

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - ECO (edits 2 min, detailed route 27 min)
     - 31 min
     - 14.4 GB
   * - final views and extraction
     - 1 min
     -
   * - GDS
     - 1 min
     -
   * - ``signoff run ... --only timing,electrical,clocks,routing``
     - 6 min
     - 10.4 GB

The detailed route went through all its passes again and ended as the
first route did. From the log and the stage's summary::

   [INFO RSZ-0032] Inserted 198 hold buffers.
   max displacement          131.5 u
   detailed route: 2 violations

The largest move was a TVALID buffer pushed out of the channel (below).

Carrier 3 TVALIDs
-----------------

Both TVALIDs of carrier 3 (``cc3_res_tvalid`` and ``cc3_chn_tvalid``) enter
the partition at its west edge and also feed the wake tap
``u_clock_ctrl.tvalid_q[3]`` at the bottom of the east strip. The other
three carriers have their taps just above the channel below them, but below
carrier 3 there is only the die's margin. The router took both nets there
on M6 at y = 2.13 um, 268 um with no cell, because no row reaches below the
core. That was the 50 fF stretch of ``wire14577`` and ``wire14572`` (174 and
181 ps, and the slews of 334 and 329 ps at ``wire14575/A`` and
``wire14571/A``). Near both ends the old repair had also left buffers in
clumps and zigzags (four in series at the port of ``cc3_chn_tvalid``, and a
detour of 60 um up the east strip before the tap).

The stage removes those buffers and takes both nets up the west strip,
through the channel between carriers 3 and 2 and down the east strip. The
channel turned out to have no rows either, since the carriers' 2 um halos
take all of its 4.32 um. The buffers meant for the channel were therefore
legalized to its two mouths, and the crossing itself stays unbuffered, but
it is shorter and higher (18 fF, 99 ps against 174). The tap's register had
its clock 83 ps ahead of the mean arrival and now has a leaf buffer of its
own (25 ps later). After the route::

   -0.0326 ns  u_clock_ctrl.tvalid_q[3]$_SDFF_PN0_/D  cc3_chn_tvalid
        18.06 fF  eco_chn_tvalid3_4/Y  0.0212   (west mouth)
         1.26 fF  eco_chn_tvalid3_5/Y  0.0987   (east mouth)

The buffers that ended up side by side at the two mouths still cost about
75 ps on each net.

Carrier 3 gate enables
----------------------

``carrier_in_reset[3]`` and ``mom_valid_q[3]`` reach the enables of the
carrier 3 gates (``_30777_``, ``_30779_``, ``_30780_``,
``clone_1__30792_``) through an OR3 at the top of the east strip
(y = 472 um), whose output comes back down 280 um through four repair
buffers of 50 to 60 ps each. The gates take their clock at 0.632 ns and the
registers at 0.89 to 0.93 ns, which leaves the enables about 0.65 ns for
a data path of 0.69 to 0.72 ns. The stage moved ``carrier_in_reset[3]`` two
balance stages up its branch (about 110 ps earlier at SS). That mended its own paths, but it is one of the 59 port
registers, so the port skew at SS went from 50.9 to 61.9 ps, and the same
enables now miss by 29 ps from ``mom_valid_q[3]``.

Hold
----

The 65 hold misses at SS ran from the ``mom_data`` outputs of
``u_carrier2`` into ``mom_data_q``, which had no hold buffers after the
route. The stage swaps hold paths to RVT as before and then inserts hold
buffers at a margin of 5 ps (198 of them). Three endpoints at SS still read
up to -13.0 ps at sign-off (``mom_data_q[322]`` had read -20.9 ps before),
although the session left no endpoint at SS below 0 but
``request_valid_q``. The session times every changed net without wires,
which is the likely cause.

``lu_req_valid`` into ``u_lookup.request_valid_q`` cannot be mended by
buffers. Its window at the port (610 ps at most at SS, 0 ps at least at
FF) leaves 12.3 ps of setup at SS and -19.4 ps of hold at FF on a data path
of 155 ps and 69 ps, and every buffer costs about 1.8 times as much setup at
SS as it gains hold at FF. The ``lu_req_prg`` and ``lu_req_carrier`` inputs
into ``request_prg_q`` and ``bank`` are the same case, 2 to 7 ps short at
FF and TT.

Clocks and routing
------------------

The slot counters' leaf (``clkbuf_balance_net_3076531``, with
``u_axil_regs.slot_count_q[23]``) got one more buffer, and
``slot_count_q[23]`` moved from 0.800 to 0.825 ns against a mean of
0.851 ns. The leaf of ``read_enable[5]`` also clocks bank 4, whose clock pin
lies 21 um below the leaf's flops. A BUFx8 in place of its BUFx4 took the
slew at TT from 95.3 ps on 14 pins to 63.7 ps on 2.

The two M4 spacing markers lie on ``net5251`` (bank 5's ``wd_in[8]``) and
``_15737_`` (beside bank 4's east edge). Their wires were destroyed and
routed again, and the router left the same two markers.

Results
-------

Sign-off figures (``--only timing,electrical,clocks,routing``, func mode):

.. list-table::
   :header-rows: 1

   * - Item
     - Before (16cc083)
     - After the ECO (73ca9d9)
   * - setup at SS
     - -51.7 ps, 18 endpoints
     - -32.6 ps, 17 endpoints
   * - hold at SS
     - -31.8 ps, 65 endpoints
     - -13.0 ps, 3 endpoints
   * - hold at TT
     - -11.1 ps, 31 endpoints
     - -11.4 ps, 6 endpoints
   * - hold at FF
     - -21.0 ps, 22 endpoints
     - -19.7 ps, 11 endpoints
   * - slew at SS (320 ps)
     - 334 and 329 ps
     - passes
   * - port skew at SS (47 ps)
     - 50.9 ps, 2 of 59
     - 61.9 ps, 2 of 59
   * - clock slew at TT (60 ps)
     - 95.3 ps, 14 pins
     - 63.7 ps, 2 pins
   * - routing
     - 2 M4 markers
     - the same 2

The other misses at SS are the ``align_square_q`` registers of
``u_classifier`` (up to -20.8 ps, as before) and the carrier 0 partition's
``chn_tvalid`` pin (-4.8 ps).

Second round
------------

From what the first run showed, ``eco.tcl`` was changed again:

- one buffer at each channel mouth, a BUFx12f at the west one, and the two
  side-by-side buffers between the tap's gate and register removed
- ``carrier_in_reset[3]`` back on its own clock, and the OR3's 280 um
  return to the gate enables buffered at 45 um (six BUFx6f)
- a leaf buffer also for ``u_axil_regs.slot_count_q[31]``, the second port
  register outside the window (48.6 ps early at SS, found among the port
  registers listed in sign-off's timing reports)
- bank 4's clock pin on a buffer of its own
- a sink of each marker net taken off and put back, so that the global route
  gives them new guides
- a setup repair (sizing only) after the swaps, and hold buffers at 10 ps,
  with the adder nets held during hold repair as at global route

In the session, before the route, setup repair took the worst SS slack from
-28.5 to -6.0 ps (79 cells resized) and hold repair inserted 778 buffers.
This version was not routed. Its detailed route waited 30 minutes for
memory, because another partition route on the machine held up to 33 GB and
left 7 to 11 GB of the 18 GB the stage waits for, and the run was then
stopped. The build folder still holds the first round's databases, and
since the stage's stamp already names the new script, the next make runs the
stage again.

Not done or not checked
-----------------------

- The second round's layout and sign-off figures.
- drc was left out (about an hour, and its one open class is the M9 pads).
- Flat timing (``scripts/flat_timing.sh``) was not run on the new layout.
- Hold repair holds the adder nets by their database names, and 72 names
  with escaped brackets are not found by ``get_nets`` (STA-0361), so those
  nets were not held.
