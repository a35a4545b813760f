Sleep acknowledge behind one gate
=================================

With 460 ps of input delay on the stream inputs, the partition's final
database of fa5d894 misses setup at SS by 64.8 ps on ``chn_tvalid`` and
57.9 ps on ``res_tvalid``, both into ``pwr_sleep_ack``. The acknowledge was
one register fed by a seven-term AND, and ABC had put the two pins at its far
end, four gates from the flop, where repair cannot find 65 ps.

Fix
---

The five terms from inside the partition (the request, the datapath's idle
flag, the controller's state, the pending results and the tagged beat in
flight) now go into ``sleep_idle_q`` one cycle ahead. ``pwr_sleep_ack``
takes that flop, the request again, the two port registers' valids (a beat
taken in between cancels through them) and the two TVALID pins. The
acknowledge follows idle one cycle later. The specification's sleep
handshake orders the steps and gives no latency, so its text stands, and the
microarchitecture now describes the two registers.

The first netlist still put the pins three gates from the flop, behind an
``OR4``, an inverter and an ``AND4``, because ABC times every input and flop
from zero. The AND of the flop terms is therefore kept as its own net
(``sleep_hold``), and ABC then maps the pins into one ``OR4`` and an
inverter. The worst path, from the netlist of 718e674 with ideal clocks and
wires::

   460.0  460.0 v input external delay
     3.1  463.1 v chn_tvalid (in)
    41.4  504.4 v _142684_/Y (OR4x1_ASAP7_75t_L)
    10.9  515.3 ^ _142685_/Y (INVx1_ASAP7_75t_L)
          515.3 ^ pwr_sleep_ack$_SDFF_PN0_/D (DFFHQNx1_ASAP7_75t_L)
   381.7   slack (MET)

against four gates before::

     2.3  462.3 v chn_tvalid (in)
    15.9  478.1 ^ _107570_/Y (INVx1_ASAP7_75t_L)
    46.0  524.1 ^ _142924_/Y (AND5x1_ASAP7_75t_L)
    33.8  558.0 ^ _142925_/Y (AND4x1_ASAP7_75t_L)
    33.6  591.6 ^ _142926_/Y (AND4x1_ASAP7_75t_L)
   305.0   slack (MET)

Results
-------

Both netlists come from ``flow/synth.tcl`` and ``flow/synth_map.tcl``, the
before one from b52a91a (the RTL of fa5d894). They were timed in OpenROAD
with the partition's SDC at 460 ps, SS or FF views and no placement.

.. list-table::
   :header-rows: 1

   * - Synthesized partition
     - Before (b52a91a)
     - After (718e674)
   * - ``chn_tvalid`` to ``pwr_sleep_ack``, setup SS
     - +305.0 ps
     - +381.7 ps
   * - ``res_tvalid`` to ``pwr_sleep_ack``, setup SS
     - +308.1 ps
     - +380.0 ps
   * - both pins to ``pwr_sleep_ack``, hold FF
     - +21.3 ps
     - -2.6 ps
   * - worst from ``chn_tvalid``
     - +305.0 ps (``pwr_sleep_ack``)
     - +341.7 ps (``chn_tready``)
   * - WNS, TNS at SS
     - -215.7, -10,369.4 ps
     - -216.1, -10,369.2 ps
   * - logic cells (size check, at most 78,000)
     - 77,796
     - 77,729
   * - standard-cell area
     - 11,202.0 um2
     - 11,186.3 um2

The WNS is the datapath's before repair and does not involve the stream
pins. ``make synth-carrier`` gave the same netlist as the timed one.

Lint (Verilator with ``-Wall``) reports the same 14 warnings on the
partition and 18 on the top as before. Sign-off's ``design`` and ``bench``
pass at both levels on 718e674, and ``size`` passes on the partition.

A monitor bound into a scratch build of the bench counted the cycles from
the top's request to the acknowledge in the sleep run. The acknowledge comes
3 cycles after the request instead of 2, and the carrier gate closes after 5
instead of 4. The same monitor found that the run reaches the handshake only
before and after its traffic. Its idle gaps of 14 to 49 cycles count from a
slot's last beat, while the carrier is still sending that slot's results. In
32 of the 36 gaps the next slot's first TVALID came with ``sts_active``
still high, and in the other 4 at most 4 cycles after it fell, so no
request was raised between slots. Over all 12 runs, 140 TVALIDs met a raised
request, and every one came after the carrier gate had closed, so no run
puts a TVALID into a handshake in progress. The bench passes either way,
since its sleep checks do not depend on the latency.

A second monitor in the same scratch build kept the one-register condition
beside the new acknowledge in each controller. Over the 12 runs the new
acknowledge was high only in cycles where the one-register acknowledge
would have been, and it rose after every two cycles of that condition. The
only exceptions were the first cycle of four of the six random-start runs,
before the reset had reached the controller.

Not checked
-----------

- No layout was run with the change. The hold buffers that repair needs on
  the two pins at FF, and the setup they cost at SS, are unknown.
- No bench run puts a TVALID into the handshake, before or after the
  change. The sleep run's gaps must count from the moment the carrier is
  idle (last result sent), which the bench's author has to work out from
  the specification.
- Mutants, coverage, gate-level simulation and equivalence were not run.
