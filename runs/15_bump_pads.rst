Bump pads and the drop at the bumps
===================================

The top is fed from a bump array on M9. VDD has a bump every 50 um in both
directions and VSS the same array shifted by 25 um, and each bump lands on a
16 um pad on its rail's 1.6 um M9 strap. The grid stage drew every pad as a
solid 16 um square of M9, which the kit's deck flags as M9.W.5 (M9 at most
2 um wide), 68 markers on the GDS of 16cc083. This run redraws the pads, feeds
sign-off's top drop at the bumps and finds why the summed drop read 3.68%.

Everything below was run on copies of the main build's databases of 16cc083
(partition 6538b76). The final stage was rerun from the copied
``8_eco.odb`` on 2 threads (75 s, 1.4 GB), then ``flow/gds.sh``. Drop figures
rest on the SRAMs' typical-only power and are estimates.

Pads
----

A pad is now a mesh of M9 lines, 1.6 um wide like the strap, five each way at
a 3.6 um pitch. The outer lines lie on the edges of the 16 um footprint, the
middle vertical line lies on the strap, and the holes are 2 um square, twice
the 1 um of M9.S.8. The final stage draws them (``flow/top/bump_pads.tcl``,
sourced by ``flow/top/finish.tcl``). M9 carries no signal, so only the final
views and the GDS rebuild. The grid stage still draws its squares, and the
final stage removes every M9 shape inside a pad's footprint before it draws
the mesh, so it also replaces a mesh from an earlier run. It stops if a bump
of ``reports/bumps.txt`` is on none of its rail's straps, or if any M9 shape
is wider than 2 um both ways::

   PADS VDD 72 meshes, 72 old pad shapes removed
   PADS VSS 66 meshes, 66 old pad shapes removed

While the pads were drawn, the kit's deck (``asap7.lydrc``, with 2 threads
in place of its 8) ran once by hand in KLayout on a window of the GDS
from (0, 0) to (70, 99.2) um, which holds four VDD and two VSS pads with
their straps and vias. The window keeps M8, V8, M9 and V9 only. All 258 rules
of the deck ran, and the 40 of M8, V8, M9 and V9 had shapes to judge::

   new GDS:  258 rules ran, 0 markers

   old GDS (16cc083):  258 rules ran, 6 markers
     M9.W.5 6

The window script was not kept, since sign-off's drc check runs the same
deck on the whole GDS, and that run is still to come on the new pads.

A first window kept every layer. The deck had not finished after 30 minutes
and had grown to 16 GB, so it was stopped. A window whose edge cut a V8 array
also gave 28 markers of V8.W.1 on the cut vias, which is why the window ends
between two M8 straps.

After the final stage the top reads -52.5 ps of setup (TNS -314.2 ps) and
-31.8 ps of hold at SS, against -52.6 ps (TNS -311.5 ps) before. The SPEF
differs in a few coupling capacitances. The extraction ran on 2 threads here
and on 6 before, and which of the two changes it was has not been checked.

Sign-off's drop at the bumps
----------------------------

With no sources, sign-off fed the top over its block pins, which pdngen makes
of the whole M9 straps, and read 1.19% and 1.24% against 1.6%.
``scripts/bump_sources.tcl`` (``make bump-sources``) now writes
``signoff/fortepiano_ifc.bumps.toml``, which the top's configuration
includes. It holds a point every micron along each rail's strap under each of
its own pads, 17 a bump, less the 12 points of the bottom VDD row that lie
past the straps' ends. It stops on a bump with no strap of its rail under
it::

   SOURCES VDD 72 bumps, 1212 points
   SOURCES VSS 66 bumps, 1122 points

``signoff run signoff/fortepiano_ifc.toml --only ir`` on the meshed pads::

   PASS  ir           2 of 2 items passed, 448 s
           note: static, with ideal supplies: VDD at the 1212 points of power.sources; VSS at the 1122 points of power.sources

VDD drops 8.44 mV (1.34%) and VSS 9.76 mV (1.55%) at 141.4 mW.

Summed drop
-----------

The summed drop read 17.2 and 16.1 mV inside the partition at full load
(21.5 and 20.2 mV at 1.25 times), where sign-off read 3.46 and 3.77 mV. The two
set-ups share the supply (0.63 V, the SS views' nominal), the conversion of
power to current at that supply, and the layer and via resistances (1.268 ohm
a square on M1 down to 0.38 on M6). The 1.25 factor is not a cause either. 3%
at 1.25 times full load is 2.4% at full load, and sign-off judges the
partition's 0.8% share of it at full load. Two things differ:

.. list-table::
   :header-rows: 1

   * - Set-up
     - Power a copy
     - Fed at
     - VDD (mV)
     - VSS (mV)
   * - summed drop, before
     - 75.3 mW, activity propagated from the registers (copy 3)
     - the top's V6 vias (625 and 600)
     - 17.20
     - 16.15
   * - summed drop, after
     - 27.3 mW, sign-off's simulated instance power (copy 0)
     - the top's V6 vias (625 and 600)
     - 3.53
     - 3.93
   * - sign-off
     - 27.3 mW, its simulation of the final netlist
     - 25 whole M6 straps a rail
     - 3.46
     - 3.77

The feeds cost 2% and 4%, so the partition's grid is not the cause and
``flow/carrier/pdn.tcl`` needs no change. The power is the cause. The script
annotated registers, ports and named nets from the bench and let OpenSTA
propagate activity through the rest, which assumes independent inputs. In
the projection's adder arrays that multiplies the toggle rate at every stage.
The same instances in symbol 3 of copy 0:

.. list-table::
   :header-rows: 1

   * - Cells
     - Propagated (mW)
     - Sign-off (mW)
   * - full adders (5,250)
     - 18.42
     - 0.96
   * - inverters (22,992)
     - 18.72
     - 1.74
   * - other logic and buffers
     - 20.65
     - 12.54
   * - flops and clock gates
     - 10.01
     - 4.69
   * - all cells
     - 67.80
     - 19.93

The propagated excess sits in the arrays, so the drop fell five times where
the power fell 2.8 times. The partition step now reads sign-off's
``power/instances.tsv`` of the partition, adds the specification's 2.0 mW to
each SRAM as sign-off does, and solves the copy with the fewest feeds on each
rail. It reads no Liberty, because the solver adds OpenSTA's own figure to the
one set. The top step finds its pads at the centres in ``reports/bumps.txt``
and stops on a bump that stands on no M9 of its rail. Sign-off's simulation
counts no glitches, which the adder arrays do have, so 27.3 mW is the low end
of a copy's power. The propagated 75.3 mW charges the arrays five times over
and is the high end.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - M9.W.5 markers in the six-pad window
     - 6
     - 0
   * - sign-off drop of the top, VDD and VSS (limit 1.6%)
     - 1.19%, 1.24% (straps as pins)
     - 1.34%, 1.55% (bumps)
   * - partition at 1.25 times full load, VDD and VSS
     - 21.5, 20.2 mV
     - 4.41, 4.91 mV
   * - top at the partition pins, at 1.25 times
     - 1.7, 2.4 mV
     - 0.75, 0.95 mV
   * - summed drop, VDD and VSS (limit 3%)
     - 3.68%, 3.59%
     - 0.82%, 0.93%

Open
----

- The whole top GDS has had no sign-off drc run since the pads changed, only
  the six-pad window.
- Sign-off's top drop leaves 0.05% on VSS.
- The summed drop now needs the partition's sign-off run first, which
  ``make signoff`` already orders.
- ``scripts/power_ratios.sh`` still propagates activity from the registers,
  so its full-load figure likely carries the same excess. It was not rerun.
