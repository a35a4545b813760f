# fortepiano-ifc

fortepiano-ifc is the four-carrier interferer classifier of an LTE/NR handset
modem. For each precoding group of each of four component carriers it builds
the spatial covariance of the demodulator's residual, projects it into the
interferer's port space, picks the best of 48 Type I precoder hypotheses,
measures the second and fourth moments along the interferer's first layer and
classifies its modulation. The ML detector reads one 34-bit result per PRG
through a four-cycle lookup port. The block is built in ASAP7 at 941 ps
(1.0625 GHz) as a top level, `fortepiano_ifc`, with four copies of the
hardened partition `ifc_carrier` and 20 SRAMs.

![ifc_carrier after detailed placement: SRAM row on the south edge near the east end, units coloured where register names survive flattening](runs/ifc_carrier_place.png)

*The partition `ifc_carrier` after detailed placement at commit 3666262 (run record `runs/03_lvt_and_unit_stages.rst`). Colours mark the units whose register names survive flattening; grey cells are unnamed logic.*

**Status: not signed off.** The RTL, the reference model and the testbench
are complete and agree bit for bit. The partition meets 941 ps at SS after
detailed placement and after its clock tree (hold too, at SS and FF), and it
has been globally routed without overflow, but its global-route repair does
not converge yet (-95.8 ps). The top misses by 115.7 ps after placement on the
partition's real outline, and its 19.4 um strip overflows in global routing.
The partition is still far above its planned size. The sign-off command has
been run on the function and constraint checks only. Figures below come from
commit 3666262 (partition placement), 969eb34 and bc87109 (partition clock
tree and global route) and 4d8099c (top) unless a row names another run.

## Targets and results

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 941 ps at SS, OCV, 28 ps setup uncertainty | partition +13.7 ps after detailed placement (ideal clocks), +0.1 ps after the clock tree with repair (commit 969eb34), -95.8 ps after global routing (commit bc87109); top -115.7 ps after detailed placement | `runs/03_lvt_and_unit_stages.rst`, `runs/04_first_clock_tree.rst`, `runs/05_top_on_real_outline.rst` |
| Hold at SS and FF, 8 ps uncertainty | partition +9.3 ps at SS and +7.5 ps at FF after the clock tree with repair (7,451 hold buffers, commit 969eb34), -24.9 ps at FF after global routing (commit bc87109) | `runs/04_first_clock_tree.rst` |
| Throughput: 24 vectors per PRG in 96 cycles on every carrier | 96 cycles (`bench_prg_cycles`) | `signoff run --only bench` |
| Lookup result exactly 4 cycles after the request | checked on every lookup | testbench `lookups`, `workload` |
| Partition cells (ceiling 52,000, and 1.5 times that after synthesis) | 92,001 after synthesis; not met | `make synth-carrier` |
| Top cells (ceiling 24,000) | 18,009 after synthesis | `make synth-top` |
| SLVT at most 35% of cells per level | partition 0% after placement, top 0.1% (28 cells) | `scripts/level_figures.tcl` |
| Idle at most 15%, one carrier at most 40% of full-load power | estimates from the placed netlists (placement parasitics, no clock tree): full load 107.8 mW of standard cells, one carrier 29.2%, idle 5.7%, leakage 4.3 to 5.1 mW | `scripts/power_ratios.sh` |
| At least 90% of flops behind clock gates | 98.3% of the design (partition 99.2%, the top's own flops 85.9%) | `scripts/level_figures.tcl` |
| Static drop at most 3% at 1.25 times full load | not run | |
| DRC, LVS, antennas | not run (first detailed-routing pass: 30,221 router violations) | `runs/04_first_clock_tree.rst` |
| Mutants (26 of 30, 14 of 20 in control) | pass, seven survivors still to answer by tests | `signoff run --only mutants` |
| Scan: eight chains per partition, chain 8 on `axi_clk`, lockup latches | 8 chains of 7,185 to 7,189 flops through the four partitions and the top with 32 lockup latches, chain 8 of 221 `axi_clk` flops; the gate-level shift simulation passes on all nine chains (stitched placed netlists, commits 969eb34 and 4d8099c) | `scripts/scan_shift.sh` |
| No control output unknown after reset | 19 control outputs and 713 gated clocks known for 656 cycles (synthesized netlists) | `scripts/four_state.sh` |
| Floorplan and scan targets of the partition | utilization 47.7%, core 260.5 x 133.9 um (aspect 1.95), 3 SRAMs R0, every flop a scan flop | `scripts/check_floorplan.tcl` |
| Flat timing across the hierarchy | ideal wires only: func +105 ps setup at SS; hold and shift not clean before the clock tree | `scripts/flat_timing.sh` |
| Coverage 90% of lines and branches | not run | |

## What is closed and what is open

Closed:
- Specification, interface and review table (`doc/`).
- Bit-exact reference model (`model/`) and generated test cases
  (`tests/cases/`).
- RTL of every unit at full size (`rtl/`), each unit pipelined so that it
  shows at least +120 ps of ideal-wire slack alone, and the self-checking
  testbench (`tb/`), whose twelve runs pass.
- Constraints for both modes at both levels (`sdc/`), plus the flow's own
  merged mode for hold repair.
- Partition flow from synthesis through placement (`flow/`, `Makefile`),
  with content stamps so that a stage reruns only when its inputs change. Its
  later stages (scan chains, clock tree, routing, final views and GDS) are
  written and have run through global routing.
- The project's own scripts for scan stitching, scan shift, the four-state
  check, level figures and power ratios (`flow/*/scan_chains.tcl`,
  `scripts/`).
- `signoff run --only lock,design,bench` at both levels (mutants at the top)
  and `signoff run --early` on the placed partition, on the top's netlist and
  on the top's placed database pass.

Open (each also in `signoff/pending`):
- Size. The partition synthesizes to 92,001 cells against 1.5 times the
  planned 52,000. Of those, 13,409 are flops and 22,484 are inverters, many
  of them on the outputs of the kit's flops, which have only QN. The storage
  that the specification asks for sets most of the flops.
- Clock skew at the port registers. The tree's gated and free branches
  differ by about 60 ps, so the port registers spread by about 90 ps around
  their mean, against the 5% of the period that sign-off allows. Hold repair
  covers it with buffers (`runs/04_first_clock_tree.rst`).
- The top's floorplan and timing. Its strip is 19.4 um wide and its
  global-route estimate did not converge; at 25.9 um it left 1,383 M2 edges
  over, with setup at -256 ps (`runs/05_top_on_real_outline.rst`). It has no
  clock tree or routing yet.
- The partition's routing. Its global-route stage repairs on the first
  route and routes afresh, and the second route reads -95.8 ps setup and
  -24.9 ps hold at FF, because incremental routing stopped with GRT-0228.
  The first detailed-routing pass left 30,221 violations, most of them on M2,
  and routing has not finished, so there is no routed database or GDS yet.
- The resets in shift. rst_n and axi_rst_n carry the 4 ns shift budget, so
  the 941 ps bound from them can never be met in shift. Sign-off's
  constrained check needs the bound, since their hold is cut, so it stays,
  and the shift mode's setup fails on it.
- No sign-off run of the layout checks, no drop analysis and no coverage
  run yet. Flat timing runs only on ideal wires, and in shift it leaves
  115,582 endpoints unconstrained, which is not understood.
- The rank decision and the rank-2 pair choice of the specification's
  algorithm are weak on random channels (review rows M1 and M2).
- Mutants pass their bars, 26 of 30 exactly at the bar, and seven survivors
  (projection compare constant, ERROR clear toggle, power divider carry,
  moment mantissa bit, MAC diff_valid, direction step control, classifier
  write) need better tests.
- The twelve bench runs took 63 to 72 s together in sign-off's bench check on
  a loaded machine this session, over the 40 s aimed at. They took 8.8 s of
  simulation before the partition's multipliers were written out in
  carry-save form; the cause of the slowdown has not been measured.

## Using the repository

Tools: Yosys with `read_slang`, OpenROAD, Verilator, Icarus, KLayout,
Python 3, and the machine's `signoff` command, which is the project's
sign-off. The ASAP7 kit is taken from the ORFS installation (`FLOW_HOME`,
default `/opt/orfs/flow`).

| Command | What it does |
|---|---|
| `make ci` | the test command, as run by CI |
| `scripts/run_bench.sh` | builds the testbench with Verilator and runs every run |
| `python3 model/test_model.py` | the model's own checks |
| `make place-carrier`, `make route-carrier`, `make final-carrier` | the partition's flow to placement, routing, and final views with GDS |
| `make place-top` | the top's flow through placement |
| `make scan-shift-carrier`, `make scan-shift-top`, `make four-state`, `make flat-timing`, `make level-figures`, `make power-ratios` | the project's own checks |
| `signoff run signoff/NAME.toml` | sign-off of one level (`--only` for some checks, each with its own `--out`) |

`make ci` runs the model's checks, `signoff run --only lock,design,bench,mutants`
at the top and `--only lock,design,bench` at the partition, the partition's
flow through global placement with its floorplan check, and `signoff run
--early` on the placed partition and on the top's netlist. It takes about 50
minutes, longer than the 20 minutes aimed at, because the partition's
synthesis and timing-driven global placement take most of it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, verification plan, review table, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the kit's SRAMs and clock gates |
| `model/` | reference model and case generator |
| `tb/`, `tests/cases/` | testbench and its generated cases |
| `sdc/`, `flow/`, `scripts/` | constraints, flow scripts, checks |
| `signoff/`, `design.json`, `designs/` | sign-off configurations, locked limits and open items |
| `runs/` | run table and run records |
