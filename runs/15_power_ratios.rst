Power ratios on simulated activity
==================================

The specification bounds the standard-cell power of two light loads against
full load at SS, with no SRAM counted. Full load is all four carriers
bursting through symbols 0 to 3 with the projection in symbol 3. Idle is
every carrier enabled with no traffic and the lookup and AXI4-Lite ports
quiet. One carrier is carrier 0 at full load with the others idle. Idle may
draw at most 15% and one carrier at most 40% of full load. Sign-off does not
measure the ratios, so ``scripts/power_ratios.sh`` does.

Everything below ran on copies of the final views of the partition (layout
of 6538b76) and the top (16cc083), one thread a run.

Cause
-----

The script took each register's activity from the RTL testbench and let
OpenSTA propagate it through the rest of the logic. :doc:`15_bump_pads`
showed that this charges the projection's adder arrays several times over,
because it treats every adder's inputs as independent. The arrays run only
under traffic, so nearly all of the excess sat in the busy copies, and full
load read far too high against idle. Both ratios read too low.

Fix
---

Every load now comes from sign-off's power check, which simulates the final
netlist on the testbench without delays and counts each pin's toggles. Both
configurations take the run and its window from ``[vars]``, whose defaults
keep the drop on symbol 3 of the workload. The script runs ``signoff run
--only power`` for each case below, each into its own folder under
``build/power``, and reads report.json. The idle case of the partition, for example::

   signoff run signoff/ifc_carrier.toml --only power -j 1 --out build/power/ifc_carrier_idle \
     -D power_run=test=idle -D power_from=idle_start_ns -D power_to=idle_end_ns

The standard-cell power of a run is
``power_mw`` less ``macro_power_mw`` and ``pad_power_mw``. The macros are the
two SRAMs at the partition, and the banks and partition copies at the top.

.. list-table::
   :header-rows: 1

   * - Case
     - Bench run
     - Window
   * - partition and top at full load
     - ``test=workload``
     - ``full_load_start_ns`` to ``full_load_end_ns``
   * - top with one carrier
     - ``test=one_carrier``
     - ``full_load_start_ns`` to ``full_load_end_ns``
   * - partition and top idle
     - ``test=idle``
     - ``idle_start_ns`` to ``idle_end_ns``

The partition's check reports copy 0 (``dut.u_carrier0``), which stands for
every copy. A copy is either bursting or asleep, so one carrier is the
bursting copy, three idle copies and the top's one-carrier run. The RTL
activity tables of copy 0 that the old script wrote for the workload and
one-carrier runs are identical, and both windows last 49,372.1 ns, 173 ns
apart.

The script stops on a missing or unreadable report, a power check that did
not pass, a missing figure or window note, windows that differ between the
levels, or a one-carrier window of another length. On a report without ``macro_power_mw``::

   FAIL: /tmp/bad/fortepiano_ifc_one/report.json: no figure macro_power_mw

A first version gave the top the partition's report of each load as the
macro's ``report``. The top's check did not count it, and noted the copies
at their Liberty power only. The top's own cells do not depend on it, so the
var was taken out, and the five runs no longer wait on each other.

Results
-------

The power checks read::

   ifc_carrier     test=workload     122.46 to 49494.6 ns   17.97 mW, macros 6.91 mW
   ifc_carrier     test=idle         282.6 to 4050.6 ns      7.957 mW, macros 6.39 mW
   fortepiano_ifc  test=workload     122.46 to 49494.6 ns   32.31 mW, macros 28.68 mW
   fortepiano_ifc  test=one_carrier  295.788 to 49667.9 ns  32.01 mW, macros 28.68 mW
   fortepiano_ifc  test=idle         282.6 to 4050.6 ns     31.90 mW, macros 28.68 mW

and ``scripts/power_ratios.sh --reuse`` on them::

   full load      47.858 mW standard cells: partitions 44.226 mW, top 3.632 mW, 122.5 to 49494.6 ns
   one carrier    19.100 mW standard cells: partitions 15.769 mW, top 3.331 mW, 295.8 to 49667.9 ns
   idle            9.510 mW standard cells: partitions 6.283 mW, top 3.227 mW, 282.6 to 4050.6 ns
   idle 19.9% of full load (limit 15%)
   one carrier 39.9% of full load (limit 40%)
   FAIL: idle power above 15% of full load

The propagated figures are those of :doc:`14_top_on_new_views`, on the same
databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Propagated (mW)
     - Simulated (mW)
   * - partition copy at full load
     - 27.92
     - 11.06
   * - partition copy idle
     - 2.54
     - 1.57
   * - top at full load
     - 3.64
     - 3.63
   * - top with one carrier
     - 3.34
     - 3.33
   * - top idle
     - 3.24
     - 3.23
   * - full load
     - 115.5
     - 47.86
   * - one carrier
     - 38.9 (33.6%)
     - 19.10 (39.9%)
   * - idle
     - 13.4 (11.6%)
     - 9.51 (19.9%)

Full load fell 2.4 times, because the busy copies fell from 27.9 to 11.1 mW.
The idle copies fell much less. A sleeping copy has its clock stopped at the
top's carrier gate, and simulation finds no toggle in it, so it draws only
its 1.57 mW of leakage. Propagation had added about 1 mW of internal and
switching power on top of a similar leakage. The top's figures moved by
less than 0.5%. The copy at full load also reads less than the
19.9 mW of :doc:`15_bump_pads`, which counted symbol 3 alone, where the
projection runs.

Idle now misses by a wide margin. Leakage alone is 7.0 mW (6.28 in the
copies and 0.74 at the top), 14.7% of full load. The rest is the top's own
internal and switching power (2.49 mW), most of it in its clock network,
where sign-off puts 2.00 mW of the top's idle power. One carrier passes with 0.1% to spare.

Left out
--------

- Glitches are not counted. The adder arrays have them, so full load is the
  low end and both ratios read high by that amount.
- The SRAMs are left out of every figure, as the specification asks. Their
  timing and power views are typical only, which touches only the load they
  put on their nets.
- Copies 1 to 3 at full load are taken equal to copy 0. Their propagated
  figures were within 0.5% of it.
- The idle window is 3,768 ns, set by the testbench's ``idle`` run.
- The whole script has not run in one go. Its five sign-off runs were
  started by hand with the same commands as memory allowed (the partition's
  took 33 and 26 minutes, the top's 7 to 8), and
  ``scripts/power_ratios.sh --reuse`` then read them. The three top runs
  still carried the unused partition report.
- A partition run of ``test=one_carrier`` was not made, so the claim that
  copy 0 draws the same there as under the workload rests on the RTL tables.
