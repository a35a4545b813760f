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

![ifc_carrier final database: SRAM row on the south edge near the east end, units coloured where register names survive](runs/ifc_carrier_final.png)

*The partition `ifc_carrier` routed, filled and through its ECO, as built by commit 6538b76 (run record `runs/13_partition_rebuild.rst`). Colours mark the units whose register names survive flattening; fill and unnamed cells are grey.*

**Status: not signed off.** The RTL, the reference model and the testbench
are complete and agree bit for bit, and coverage passes at both levels. The
partition is routed to GDS, and its whole `signoff run` passes every check
but the cell count (86,477 against 78,000), with setup +13.3 ps at SS and
hold +5.2 ps at FF after extraction (`runs/13_partition_rebuild.rst`). The
top is routed to GDS on those views. Its whole run passes structure,
crossings, equivalence, register comparison, drop, LVS, gate simulation and
mutants. Fed at its bumps, the top's drop is 1.34% on VDD and 1.55% on VSS
against 1.6% (run record 15, Bump pads and the drop at the bumps). Open at
the top are setup (-51.7 ps) and hold (-31.8 ps at SS), two slew misses, port
skew and clock slew on a few pins, two M4 spacing violations beside the
banks, a drc run on the GDS with the new bump pads, and the levels check,
which waits for the partition (`runs/14_top_on_new_views.rst`). Timing figures at the top are estimates,
since the banks have typical-only views.
Partition figures come from the layout that commit 6538b76 builds, top figures
from commit 16cc083 on those partition views, unless a row names another run.

## Targets and results

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 941 ps at SS, OCV, 28 ps setup uncertainty | partition met in `func` and `shift` at SS, TT and FF by sign-off after extraction (+13.3 ps at SS); top -51.7 ps at SS (estimate), a stream TVALID into its wake tap across the partitions | `signoff run` (slack), `runs/13_partition_rebuild.rst`, `runs/14_top_on_new_views.rst` |
| Hold at SS and FF, 8 ps uncertainty | partition met by sign-off (+15.3 ps at SS, +5.2 ps at FF); top -31.8 ps at SS, -21.0 ps at FF (estimate, no hold buffers after the route) | `signoff run` (slack) |
| Throughput: 24 vectors per PRG in 96 cycles on every carrier | 96 cycles (`bench_prg_cycles`) | `signoff run --only bench` |
| Lookup result exactly 4 cycles after the request | checked on every lookup | testbench `lookups`, `workload` |
| Partition cells (ceiling 52,000, and 1.5 times that after synthesis) | 92,033 after synthesis, 86,477 without buffers and ties, against 78,000; not met | `signoff run` (size) |
| Top cells (ceiling 24,000) | 18,009 after synthesis | `make synth-top` |
| SLVT at most 35% of cells per level | partition 0.6% (610 of 102,818 cells) in the final database; top 0.1% after placement | `scripts/level_figures.tcl` |
| At least 90% of flops behind clock gates | partition 99.2% in the final database; the top's own flops 85.9% after placement, 98.3% of the design | `scripts/level_figures.tcl` |
| Partition utilization and outline | 51.6% of a 260.5 x 133.9 um core in the final database (standard cells, taps and SRAMs) | `scripts/level_figures.tcl` |
| Idle at most 15%, one carrier at most 40% of full-load power | sign-off's simulated power of the final netlists at SS (no glitches): full load 47.9 mW of standard cells, one carrier 39.9%, idle 19.9%, not met (leakage alone is 14.7%) | `scripts/power_ratios.sh`, `runs/15_power_ratios.rst` |
| Static drop at most 3% at 1.25 times full load | 0.82% on VDD and 0.93% on VSS from the final databases, with the partition at sign-off's simulated power (estimate, typical-only SRAM views); sign-off's own drop passes at the partition (0.55%, 0.60% against 0.8%) and at the top fed at its bumps (1.34%, 1.55% against 1.6%) | `scripts/summed_drop.sh`, `signoff run` (ir) |
| Clock skew at port registers within 5% of the period | partition 29.8 ps at SS, 34.0 ps at TT, 36.8 ps at FF against 47 ps; top 50.9 ps at SS (2 of 59 port registers), not met | `signoff run` (clocks) |
| Clock slew at TT at most 60 ps | partition 57.7 ps; top 95.3 ps on 14 of 4,093 pins, not met | `signoff run` (clocks) |
| DRC, LVS, antennas | partition: DRC and LVS pass, router 0 violations, the kit has no antenna rules; top: LVS passes, the bump pads are M9 meshes with no marker from the kit's deck on a window of six pads in a run by hand (the solid pads had 68 M9.W.5 markers); sign-off's drc has not run on them yet, router left 2 M4 spacing violations beside banks 4 and 5 | `signoff run` (drc, lvs, routing) |
| Mutants (26 of 30, 14 of 20 in control) | top 29 of 30 and 17 of 20 (commit 737efa1); partition 26 of 30 and 16 of 20, top passes (whole runs on the layouts of 6538b76 and 16cc083) | `signoff run` (mutants), `runs/bench_mutant_survivors.rst`, `runs/10_partition_mutants.rst` |
| Scan: eight chains per partition, chain 8 on `axi_clk`, lockup latches | 8 chains through the four partitions and the top, chain 8 on `axi_clk`, walked in bands by y at the top; the scan stages' chain checks pass; the shift simulation passes on the partition's final netlist of 6538b76 (8 chains of 1,675 to 1,676 flops, 1,932 cycles), passed on the earlier stitched placed top (commit 4d8099c) and has not run on the top's new chains | `scripts/scan_shift.sh`, `runs/10_top_route.rst` |
| No control output unknown after reset | 19 control outputs and 713 gated clocks known for 656 cycles (synthesized netlists) | `scripts/four_state.sh` |
| Flat timing across the hierarchy | both final netlists with each copy's SPEF: func SS setup -36.9 ps, hold -56.6 ps at SS and -40.5 ps at FF, nothing unconstrained; not met | `scripts/flat_timing.sh`, `runs/14_top_on_new_views.rst` |
| Coverage 90% of lines and branches | partition 99.5% of lines and 98.6% of branches (layout of 6538b76), top 98.6% and 97.6% (commit 860b716) | `signoff run` (coverage) |

## What is closed and what is open

Closed:
- Specification, interface and review table (`doc/`).
- Bit-exact reference model (`model/`) and generated test cases
  (`tests/cases/`).
- RTL of every unit at full size (`rtl/`) and the self-checking testbench
  (`tb/`), whose twelve runs pass.
- Constraints for both modes at both levels (`sdc/`), plus the flow's own
  merged mode for repair.
- The partition's flow from synthesis to GDS (`flow/`, `Makefile`), with
  content stamps so that a stage reruns only when its inputs change. The
  tree stage balances the port registers to the mean of all registers by
  taking the tree builder's delay buffers off their paths, and cuts clock
  leaves whose driver stands far from its sinks. The detailed route reaches
  0 violations in 1 h 37 min on 8 threads, and the timing ECO swaps cell
  flavours only (LVT, RVT, SLVT share one footprint), so it needs no new
  wires (`runs/11_partition_clocks.rst`).
- The partition's sign-off checks slack, clocks, corners, sdc, constrained,
  exceptions, parasitics, routing, drc, lvs, grid, power, ir, gatesim, equiv,
  crossings, structure, placement, macros, coverage, bench and mutants, in
  one whole run on the layout of 6538b76, every check but the cell count.
- The top's flow to GDS: chains in bands by y along the strip beside the
  banks, a resistance-aware global route without overflow, detailed route,
  extraction, flavour ECO and final views (`runs/10_top_route.rst`).
- The project's own scripts for scan stitching, scan shift, the four-state
  check, level figures, power ratios, flat timing and the summed drop with
  its IR map (`flow/*/scan_chains.tcl`, `scripts/`), and `make signoff`,
  which builds both levels to GDS and runs sign-off and these scripts on the
  final databases (checked with `make -n` only).
- `signoff run --only lock,design,bench` at both levels, mutants at the top
  (29 of 30), and `signoff run --early` on the placed partition and the
  top's netlist and placed database.

Open (each also in `signoff/pending`):
- Size. The partition synthesizes to 92,033 cells (86,477 without buffers
  and ties) against 1.5 times the planned 52,000. About 13,400 are flops
  and 22,400 are inverters, 7,400 of them on the outputs of the kit's
  QN-only scan flops. This is a real miss of the plan's estimate, and it
  also keeps the top's levels check open.
- The top (`runs/14_top_on_new_views.rst`, estimates on the banks'
  typical-only views). Setup misses by 51.7 ps at SS on the stream wake taps
  fed across the partitions, and hold by 31.8 ps at SS on partition outputs
  into `mom_data_q`, since the ECO only swaps flavours. Two repair wire
  buffers see 334 ps of slew against 320 ps, port skew is 50.9 ps on 2 of 59
  port registers, clock slew reaches 95.3 ps on 14 pins, the router left two
  M4 spacing violations beside banks 4 and 5, and the GDS with the meshed
  bump pads has not had a whole drc run.
- Flat timing misses hold by 56.6 ps at SS, 25 ps worse than the top reads
  through the partition's view.
- Idle power is 19.9% of full load against 15%, on sign-off's simulated
  activity of the final netlists. Leakage alone is 14.7% of full load (7.0 of
  47.9 mW at SS), and most of the rest is the top's clock network. One
  carrier passes at 39.9% (`runs/15_power_ratios.rst`).
- No RTL freeze yet, since the top has not passed its sign-off run.
- The rank decision and the rank-2 pair choice of the specification's
  algorithm are weak on random channels (review rows M1 and M2).
- Mutants that survive sign-off's own proof: at the partition 12 and 18
  (our proofs undecided or not equivalent at every threshold), at the top
  28 (proved), 90, 92 and 101 (listed misses; the proofs of 90 and 92 ran on
  the one-sided miter that commit cdf6fbf corrected, and were not rerun)
  (`runs/10_partition_mutants.rst`, `runs/bench_mutant_survivors.rst`).
- The twelve bench runs take 33 to 42 s together on a loaded machine
  (40 s in the last sign-off run), against the 40 s aimed at. About 86% of
  the time is the design's own model (`runs/08_bench_run_time.rst`).
- CI took 27 minutes on 6 cores (35 on 3), against the 20 minutes aimed at; the top's mutant check is most of it.
- The flavour ECO's own timing after its swaps can read far off: -1,411 ps
  of setup on the layout of 1075cf1 (and again in a trial on that layout),
  which the final stage's fresh extraction and sign-off do not show. On the
  layout of 9814a4c it read +6.3 ps, as the final stage did. On the layouts
  of 6538b76 and 16cc083 it read -1,173 ps and -991 ps, against +13.3 ps
  and -52.6 ps from the final stage. The cause was
  not found.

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
| `python3 tests/formal/mutant_proof.py N` | equivalence proof of surviving mutant N (12, 14, 15 or 18 of the partition, 28, 90, 92 or 101 of the top), `--control` for a change that must fail |
| `make place-carrier`, `make route-carrier`, `make final-carrier` | the partition's flow to placement, routing, and final views with GDS |
| `make place-top`, `make route-top`, `make final-top` | the top's flow to placement, routing, and final views with GDS, on the partition's views |
| `make scan-shift-carrier`, `make scan-shift-top`, `make four-state`, `make flat-timing`, `make level-figures`, `make summed-drop`, `make signoff-power-ratios` | the project's own checks |
| `make signoff` | both levels to GDS, `signoff run` at each level (into `build/signoff/`) and the own checks on the final databases; `make -k signoff` runs every check after a failure |
| `signoff run signoff/NAME.toml` | sign-off of one level (`--only` for some checks, each with its own `--out`) |

`make ci` runs the model's checks, `signoff run --only lock,design,bench,mutants`
at the top and `--only lock,design,bench` at the partition, the partition's
flow through global placement with its floorplan check, and `signoff run
--early` on the placed partition and on the top's netlist. It took 27
minutes on 6 cores (35 on 3) in its last runs, longer than the 20 minutes
aimed at, because the top's mutant check takes most of it (19 minutes on
3 cores).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, verification plan, review table, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the kit's SRAMs and clock gates |
| `model/` | reference model and case generator |
| `tb/`, `tests/cases/` | testbench and its generated cases |
| `tests/formal/` | equivalence proofs of the surviving mutants and their harnesses |
| `sdc/`, `flow/`, `scripts/` | constraints, flow scripts, checks |
| `signoff/`, `design.json`, `designs/` | sign-off configurations, locked limits and open items |
| `runs/` | run table and run records |
