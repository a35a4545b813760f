Bench on the final netlists, and the views' hold on the port paths
=================================================================

Two items of the open list of :doc:`22_top_slew_margin`, on the final pair
of that record (partition of 700e9df, top of 41a4348). Neither changes a
layout. The banks have typical-only views, so the timing figures are
estimates.

Bench and sleep monitor on the final netlists
---------------------------------------------

The sleep monitor (``scripts/sleep_monitor.sv``) reads the acknowledge at
each partition copy's own ports. Sign-off's bench may not reach inside the
design, so it ran on the RTL only. ``scripts/run_bench.sh`` now takes
``BENCH_NETLISTS="PARTITION_NETLIST TOP_NETLIST"`` and builds the same
bench, with the same twelve runs and the monitor, on the two gate-level
netlists instead of the RTL: cell models that Yosys builds from the kit's
Liberty, the clock gates and SRAMs from ``sim/``, tap cells dropped, no
delays, the partition one module for its four copies. ``make
signoff-netlist-bench`` runs it on both final netlists.

On the final pair (build and runs 12 minutes 33 seconds, 4.8 GB)::

   test=workload            PASS  71372 ms
   test=idle                PASS   1559 ms
   test=one_carrier         PASS  56333 ms
   test=resets,seed=3,first_reset=together,verilatorrandreset2,verilatorseed3 PASS   7219 ms
   ...
   test=sleep,first_reset=together,verilatorrandreset2,verilatorseed8 PASS  18386 ms
   test=registers           PASS    270 ms
   12 passed, 0 failed

The six runs with ``+verilator+rand+reset+2`` start these netlists from
random states, so this is also the top's final netlist from a random start,
which sign-off's gate-level check covers from its own three random starts.

Bad input: a copy of the partition's netlist with ``pwr_sleep_ack`` cut from
its driver and tied high. The ``idle`` and ``sleep`` runs fail, and the
monitor names every carrier::

   ERROR cycle 70 carrier 0: TREADY high (residual 1, channel 0) in the second cycle of pwr_sleep_ack
   ERROR cycle 70 carrier 1: TREADY high (residual 1, channel 0) in the second cycle of pwr_sleep_ack

Hold on the port paths: views against flat
------------------------------------------

Timed on the partition's views, hold at SS on the top's port paths read
13.5 ps better on average than flat timing, and 14.1 ps on
``cc3_chn_tlast`` into ``u_carrier3/chn_tlast`` (96.6 ps on the views, 82.5
ps flat). Both sessions were run again for that one path with the full
clock paths (OpenSTA, func, SS, the final SPEFs; scratch scripts built from
``scripts/view_timing.tcl`` and ``scripts/flat_timing.tcl``).

The port budgets count from the register whose clock arrival is nearest the
mean (``at_mean_arrival`` of sign-off's SDC helper, a ``-reference_pin``),
and the minimum input delay of 0 is taken at that pin's early arrival. The
two sessions see different registers, so they pick different pins:

.. list-table::
   :header-rows: 1

   * - Session
     - Reference pin
     - Its early arrival (ps)
     - Data at the partition pin, from the port (ps)
     - Required (ps)
     - Slack (ps)
   * - views
     - ``u_classifier.queue_entry[9][72]`` (top)
     - 704.71
     - 67.83
     - 675.91 (partition clk pin 282.88, uncertainty 8, view's hold 385.03)
     - 96.63
   * - flat
     - ``u_carrier3/u_projection.u_mac.t_entry[385]`` (partition)
     - 688.56
     - 202.61 to the flop's D
     - 808.65 at ``chn_last_q``
     - 82.52

Taken from the flat session's reference, 688.56 ps, the views' figures give
688.56 + 67.83 - 675.91 = 80.5 ps against 82.5 ps flat. So the view's hold
margin at the pin agrees with the layout within 2 ps, and the 14 ps is the
choice of reference pin: a partition register on a deeper tree has a wider
early-to-late spread than a top register at the same mean. An integrator who
times the top on the views sees the same 14 ps on the input budgets. Flat,
the worst of these paths keeps 70.5 ps at SS (run record 22).
