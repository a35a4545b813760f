Top tree target at the partitions' register mean
================================================

The top's tree and global-route stages ran again with the flow of f8ebcf4 on
the scan-chain database of :doc:`19_top_on_noise_partition` and the final
views of the noise-test partition, on 4 threads. Nothing else changed, so the
difference comes from the tree stage's target alone. The banks have
typical-only views, so every figure is an estimate.

Cause and fix
-------------

The tree stage built the top's registers to the partition pin's late arrival
plus the midpoint of the view's clock-tree-path arcs, which give the
partition's earliest and latest register (427.8 and 645.6 ps at SS). Both
terms were too late. The midpoint lies 39.9 ps after the partition's register
mean, and the late arrival of the pin 19.5 ps after its midpoint, while the
top's own mean is counted midway between early and late arrival. The route
then added 29.5 ps to the top's registers, and the top of record 19 ended
102.0 ps after carrier 3's registers.

The view writer now measures the register mean on the routed partition, with
the tree propagated, and writes it beside each Liberty view (496.8 ps at SS
and 317.0 ps at FF). The Liberty files it wrote again are byte-identical to
the old ones. The tree stage aims the top's registers at each partition pin's
midpoint at SS, measured as the SDC measures a register, plus that mean, less
29 ps for the route. From the stage's balance report::

   SS: partition registers at pin 268.1 + mean 496.8 = 764.9 ps, top registers -8.6 ps from them
   FF: partition registers at pin 156.8 + mean 317.0 = 473.8 ps, top registers -25.4 ps from them
   SS target: 735.9 ps, 29 ps ahead of the partitions' registers for the route

The delay line on ``clk`` came out with 11 stages instead of 15. It ends
20.4 ps after its target, because the trim left it 10.7 ps late (less than
half a 24.4 ps stage), and the port-register balance, the late gates and the
wide-leaf cuts after the trim added 9.8 ps, as they added 9.6 ps before.

Results
-------

Every figure below was read again in one session per database in ``func``
with the project's SDC and no flow margin, using the parasitics of the stage
that wrote it (``scripts/edge_slack.tcl``). The stage summaries in merged mode
are given in the last rows. The tree stage's own summary read -95.8 ps before
because its reference register for the port budgets was chosen before its
last changes. Skew is the top's mean minus the partitions' pin midpoint plus
their register mean.

.. list-table::
   :header-rows: 1

   * - Group (ps)
     - Tree, before
     - Tree, after
     - Global route, before
     - Global route, after
   * - skew between the levels, SS / FF
     - +62.7 / +16.3
     - -10.1 / -26.0
     - +70.7 / +20.8
     - -2.4 / -22.0
   * - stream inputs, setup SS
     - -84.2
     - -7.2
     - -96.1
     - -19.1
   * - stream inputs, hold FF
     - +36.1
     - +0.3
     - +32.2
     - -4.5
   * - ``cfg_*``, setup SS / hold FF
     - +24.0 / +99.1
     - +27.9 / +58.8
     - +3.0 / +113.1
     - +5.0 / +72.7
   * - ``rst_n``, setup SS / hold FF
     - +22.4 / +95.6
     - +65.6 / +55.5
     - +2.1 / +109.5
     - +12.3 / +69.3
   * - ``scan_in``, ``scan_en``, setup SS / hold FF
     - -53.3 / +59.7
     - +12.1 / +20.5
     - -39.5 / +73.2
     - -5.9 / +32.1
   * - ``lu_req_*``, setup SS / hold FF
     - +17.4 / -22.9
     - +27.2 / -18.2
     - -2.9 / -16.5
     - -15.2 / -8.2
   * - ``mom_data``, ``mom_valid``, setup SS / hold FF
     - +386.3 / +16.8
     - +317.6 / +26.4
     - +390.5 / +14.5
     - +323.0 / +19.8
   * - ``sts_*``, setup SS / hold FF
     - +44.2 / +25.5
     - +24.8 / +52.7
     - +69.2 / +27.8
     - +14.4 / +53.0
   * - whole top, setup SS / hold FF
     - -84.2 / -22.9
     - -7.2 / -18.2
     - -96.1 / -16.5
     - -19.1 / -8.2
   * - stage summary, setup SS / hold FF
     - -95.8 / -17.6
     - -18.8 / -12.8
     - -96.1 / -16.5
     - -19.1 / -8.2
   * - hold buffers at the tree, at global route
     - 5,021
     - 4,120
     - 256
     - 276

The worst stream input after global route is ``chn_tvalid`` of carrier 0, and
the worst lookup path ends at ``u_lookup.bank[2]``, one of the bank registers
that are clocked about 49 ps before the other request registers. Global route
had no overflow. ``pwr_sleep_req``, the TREADYs and ``pwr_sleep_ack`` keep
93 ps or more of slack in both checks. ``scan_out`` reads 0.0 ps of setup
into its lockup latches before and after, since the latches borrow.

The top is now built ahead of the partitions for what the detailed route
adds, so hold at FF on the partitions' inputs reads about 20 ps worse than
it will once routed. The stream inputs stand at -4.5 ps of hold at FF after
global route, and a hold repair there could put delay on paths that will miss
setup after the route. The ``sts_*`` outputs, with +14.4 ps at global route,
are expected to fall below zero once the route adds its 29.5 ps to the top's
registers.

Not run
-------

- The detailed route, extraction and ECO were not run, so the 29 ps for the
  route is taken from record 19 and has not been measured on this tree. From
  the skew after the tree and the 31.7 ps that the route added to it in
  record 19, the routed top would stand about 22 ps after the partitions at
  SS.
- Sign-off was not run, and no final top exists.
- The partition's TT view and LEF were not written again. Only the SS and FF
  sessions ran, and the top reads only those.
- CI was not run on these commits.
