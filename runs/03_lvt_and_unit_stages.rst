Partition placed within the period
==================================

The partition at commit 3666262, through the flow to detailed placement and
its abstract. SS in ``func``, ideal clocks, 5% derates and 28 ps
uncertainty, as in the earlier records.

Cause
-----

The RVT placement of the previous session reached -321 ps only after a
partial repair (2% of the endpoints), and a full repair did not converge.
Its paths were 20 to 28 cell levels long at about 40 ps a level, so the
netlist was slow by roughly a quarter everywhere, and a handful of stages
were slow by more. We read the kit's SS tables: a loaded NAND2 is about 20%
faster in LVT than in RVT, for about six times the leakage (12 nW against
2 nW a cell at 100 C). That covers the general quarter, and it leaves the
stages that are slow by more to the RTL.

Fix
---

Synthesis maps to LVT (flops and clock gates too). Repair may use LVT and
SLVT, with RVT read only for the port driver that the constraints name.
Each unit was then synthesized alone (LVT, ideal wires) and restructured
until it showed at least +120 ps, which placement wires and fanout eat into.

.. list-table::
   :header-rows: 1

   * - Unit, alone, ideal wires
     - Before (ps)
     - After (ps)
     - Change
   * - controller
     - -16
     - +468
     - position checks from registers only, ``slot_prg_last`` latched
   * - ingest
     - -76
     - +198
     - carry-save products, one-hot phase decode a stage early
   * - moment
     - -64
     - +191
     - carry-save square, exponents and shifts in parallel
   * - direction
     - -299
     - +173
     - operand selects decoded a cycle early into one-hot registers
   * - score
     - -59
     - +137
     - exponent gap flags a stage early, compare on carry-save rows

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Cells after synthesis
     - Global placement WNS / TNS (ps)
     - Placed WNS / TNS (ps)
     - Utilization
   * - RVT, commit 302e41a, 2% repair
     - 104,123
     - -890 / -1,371,892
     - -321 / -478,371
     - 50.4%
   * - LVT, commit 302e41a, full repair
     - 93,748
     - -205 / -21,964
     - -86 / -6,038
     - 49.2%
   * - LVT, commit 3666262, full repair
     - 92,001
     - -78 / -342
     - +13.7 / 0
     - 47.9%

The last run's placement stage reads::

   [INFO RSZ-0098] No setup violations found
   setup WNS 13.7 ps (-0.0% of the period), TNS 0.0 ps, at SS in func
   cells 90660, flops 13409, scan flops 13409
   flavours RVT 4, LVT 90656 (100.0%), SLVT 0 (0.0%)

Global routing of the placed cells (an estimate, not saved) has no overflow,
with 34% of M2 in use. The 12 bench runs pass on this RTL with FIGURE
prg_cycles 96, and the mutants pass their bars (six survivors, listed in the
README).

The second run had no SLVT cells to use, because its database lacked the
SLVT LEF. The third had them and needed none. These are placement figures
with ideal clocks and placement parasitics, so the clock tree and routing
are still to come, and the leakage figure above is the library's, not a
power run's.
