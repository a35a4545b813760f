Stream and lookup budgets on the routed top
===========================================

The top of eb967d1, routed on the final views of the noise-test partition,
reads setup -135.3 ps at SS on the stream TVALIDs into the partitions and
loses every lookup request path to setup or hold. Both were timed again here
with OpenSTA in OpenROAD, one corner a session as sign-off does, in ``func``:
the top's detailed-route database with its own SPEF and the partition's SS
and FF views, and the partition's final database with its SPEF. No layout
was changed. The banks have typical-only views, so the top's figures are
estimates.

Stream inputs
-------------

The worst path, from the top's report::

   914.0   u_lookup.request_prg_q[4]$_DFF_P_/CLK (reference, late)
   380.0 1294.0 v input external delay
    19.1 1316.1 v input724/Y (BUFx6f_ASAP7_75t_SL)
          1182.3 ^ u_carrier3/clk (ifc_carrier)
    26.9 1181.2   library setup time
  -135.3   slack (VIOLATED)   cc3_chn_tvalid to u_carrier3

In the partition alone the same pin holds +15.2 ps, on its way through a
hold buffer, four gates and three more hold buffers to ``pwr_sleep_ack``. Every stream input
of every carrier loses 126 to 161 ps between the two readings. Most of it
is skew between the levels: the top's registers have a mean of 859.0 ps at
SS, and the partition's registers sit at their pin's midpoint (260.2 ps on
carrier 3) plus 496.8 ps, which is 102.0 ps earlier. The rest is the top's
derate on its reference and on the partition pin, less what the partition
already takes on its own reference, and the port buffer, 41 to 59 ps on
every carrier. The parts are set out in the integration notes (Stream inputs
across the levels). The skew comes from the tree stage's target (the pin's
late arrival plus the midpoint of the view's earliest and latest register,
59.4 ps too late on average) and from 29.5 ps that the route added to the
top's registers after the tree.

.. list-table::
   :header-rows: 1

   * - Partition input
     - Alone at 380 ps, SS
     - At the top, SS, worst carrier
     - At the top, FF hold
   * - ``chn_tvalid``
     - +15.2
     - -135.3
     - +66.9
   * - ``res_tvalid``
     - +22.1
     - -131.7
     - +68.1
   * - ``chn_tdata``, ``chn_tlast``
     - +40.8, +51.8
     - -102.9, -94.9
     - +64.4, +86.1
   * - ``res_tdata``, ``res_tlast``, ``res_tuser``
     - +84.9, +151.7, +143.5
     - -59.2, -9.0, -17.2
     - +63.2, +70.9, +65.6
   * - ``cfg_*``, ``rst_n``, ``scan_in`` (``func``)
     - +77.3, +81.1, +99.9
     - -39.1, -36.8, -77.0
     - +96.9 or more

The partition now times its stream inputs with 460 ps of input delay. Its
final database then reads:

.. list-table::
   :header-rows: 1

   * - Partition, final database
     - Stream inputs at 380 ps
     - Stream inputs at 460 ps
   * - setup WNS at SS
     - +2.6 ps
     - -64.8 ps (``chn_tvalid`` to ``pwr_sleep_ack``)
   * - setup TNS at SS
     - 0
     - -268.0 ps
   * - endpoints below 0
     - 0
     - 11 (``pwr_sleep_ack``, the clock gate of the channel data registers,
       ``chn_tready`` and 8 of the 96 channel data registers)
   * - hold WNS at FF
     - +4.9 ps
     - +4.9 ps

Lookup request
--------------

The worst request paths, from the top's reports::

   -61.3  setup SS  lu_req_carrier[1] to u_lookup.bank[2]
   -23.0  setup SS  lu_req_valid to u_lookup.request_valid_q
    -1.8  hold FF   lu_req_valid to u_lookup.request_valid_q
     0.0  clock reconvergence pessimism (both)

The reference register and the request registers share the ``clk`` port,
the delay line and the first tree levels (440.0 against 383.4 ps at
``clkbuf_0_clk/Y`` at SS, 361.7 against 319.1 ps at ``wire5654/Y`` at FF), and
none of it is credited. The worst hold at FF on this top, -31.9 ps, is a
register path in the classifier (``write_data[4]``), which the ECO stage's
hold repair mends, while the request paths are what it leaves with
RSZ-0064. Timed with the lookup budgets counted from the mean as a number,
the requests read -6.2 ps at SS on the two bank registers, which are clocked
49 ps before the other request registers, +22.5 ps elsewhere, and +28.8 ps
of hold at FF (Integration notes, Lookup port). That SDC was used for this
timing only and is not committed.

Not checked
-----------

- No layout ran with the new budget, so the repair that the partition needs
  and its cost in area and hold buffers are estimates.
- The top's tree target was not changed, and the effect of a balanced top on
  the partitions' outputs (``sts_*`` of carrier 3 would lose its +29.8 ps of
  setup) was worked out, not timed.
- Sign-off was not run. Its port check has not read an SDC with the lookup
  budgets given as a number.
- The RTL change proposed for ``pwr_sleep_ack`` has not been written or
  simulated.
