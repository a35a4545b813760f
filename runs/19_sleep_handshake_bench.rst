TVALID around the sleep handshake
=================================

A carrier that has been idle for 16 cycles is asked to sleep, and a TVALID
on either stream during the handshake must cancel it. The sleep run counted
its gaps from a slot's last beat, while the carrier was still sending that
slot's results. On ``small_counts`` the residual TREADY falls 67 cycles after
the last beat, so the run's gaps of 14 to 49 cycles never reached a request,
and every TVALID that met a raised request came after the gate had closed.
No run put stream data between the request and the acknowledge, or in the
acknowledge cycle.

Change
------

The sleep run now lets every carrier sleep after its tenth slot and takes
the sleep point from the ports, as the edge at which the residual TREADY
falls, counted from the last beat. Three more slots are timed from it, so
that their first TVALID is taken at each edge from 4 before the sleep point
to 3 after it on the residual stream, and from 2 before to 1 after on the
channel stream alone (Verification, section *TVALID around the sleep
handshake*). Results of every slot are looked up and compared with the case
as before, 64 more lookups in all.

Results on the RTL of c87279c
-----------------------------

The sleep point is 67 cycles on every carrier. Edges are counted from the
sleep point, and the wait is that of the slot's first residual beat. In the
channel rows the residual beat follows 24 cycles after the channel TVALID.

.. list-table::
   :header-rows: 1

   * - TVALID
     - Edge
     - TREADY falls
     - First beat waits
   * - residual
     - -4, -3, -2, -1
     - never
     - 0
   * - residual
     - 0
     - at 0, for one cycle
     - 0
   * - residual
     - +1
     - at 0
     - 3
   * - residual
     - +2, +3
     - at 0
     - 4
   * - channel
     - -2, -1
     - never
     - 0
   * - channel
     - 0, +1
     - at 0
     - 0

``signoff run --only bench`` passes all twelve runs at both levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Twelve runs (``rtl_simulation_s``)
     - Sleep run
   * - fortepiano_ifc, before
     - 34.0 s
     - 42,510 cycles, 2.46 s
   * - fortepiano_ifc
     - 29.0 s
     - 59,131 cycles, 2.49 s
   * - ifc_carrier
     - 32.5 s
     - 59,131 cycles, 2.57 s

The figure before the change was taken while another Verilator build ran
beside it, so the two totals differ by load more than by the sleep run.

Checks against changed RTL
--------------------------

Each new check was shown to fail on a copy of the RTL with one change made
by hand, in a Verilator build of the bench outside sign-off:

.. list-table::
   :header-rows: 1

   * - Change
     - First failure
   * - the partition's acknowledge ignores the TVALID pins
     - ``carrier 0 TREADY fell 2 cycles after a TVALID in the gap before slot 13``
   * - the top keeps a raised request when a TVALID arrives
     - ``watchdog expired in run sleep``
   * - the top wakes on the residual TVALID only
     - ``channel beat taken before the first beat of symbol 3``, wrong
       lookups, and ``carrier 3 held off a residual beat 24 cycles after a
       channel TVALID``

With the bench of c87279c, all twelve runs pass on the first and third
copies, and ten of them hang on the second.

The acknowledge cycle
---------------------

The bench cannot see ``pwr_sleep_req`` or ``pwr_sleep_ack``. A copy of the
bench that prints them, kept out of the repository, shows that the
acknowledge rises one edge before the TREADYs fall, at every sleep::

   cycle  req  ack  awake  res_tvalid  res_tready   (carrier 0 is the last bit)
   45760  0001 0000 1111   0100        1011
   45761  0001 0001 1111   1110        1011
   45762  0001 0000 1111   0101        0000
   45763  0000 0000 1111   0100        0001

At edge 0 of the table above, the beat offered in the acknowledge cycle is
taken with TREADY high, the acknowledge drops at the next edge and TREADY is
low for that one cycle, and the gate stays open. The results are exact. The
interface describes ``pwr_sleep_ack`` as the carrier asleep with both TREADYs
low, which does not hold in the acknowledge's first cycle. Nothing at the
top's pins shows it, and either the interface text or the acknowledge should
be changed.

Not checked
-----------

* The acknowledge against the TREADYs at the partition's own ports, and the
  carrier gate's cycles, which the bench cannot reach.
* PRG counts other than those of ``small_counts`` (1 and 3), and other
  seeds. The sleep point is measured per carrier, so another count moves it
  but not the sweep.
* The channel stream at edges -4, -3, +2 and +3, and both streams together
  at one edge.
* The new slots on the netlists (gate-level check), and the coverage and
  mutant checks, which were not rerun.
