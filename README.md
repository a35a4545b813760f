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

*The partition `ifc_carrier` routed, filled and through its ECO, as built by commit 6f30a9b (run record `runs/16_partition_adders.rst`). Colours mark the units whose register names survive flattening; fill and unnamed cells are grey.*

**Status: not signed off.** The RTL, the reference model and the testbench
agree bit for bit, and six of the twelve bench runs now start from a random
state. Since the RTL freeze the projection's rank rule has changed: a rank-2
pair is scored by its whitened capture and the rank decided by the pair's
eigenvalue ratio, which clears review rows M1 and M2 in the model study
(rank 1 read as rank 2 from 29.6% to 0, wrong pairs from 17.2% to 0) and
passes the bench at both levels (`runs/18_rank_rule.rst`). Its review found
three new high-severity cases (rows V1 to V3). For V1 the rule now also has a
noise test on the covariance trace, in the model and the RTL, which takes a
rank-1 interferer at 11 dB read as rank 2 from 93.5% to 3.5% of PRGs. For V2
the rule leaves out beams and pairs too weak against the channel's gain to be
scored, which takes the lost directions on line-of-sight channels of rank 1
on the beams' grid from about 90% of PRGs to none. The review of these guards
(rows V8 to V11) found that between the beams a pair of weak layers still
passed (V8), and that on small channels the guards raised rank 2 (V9). A
limit on the pair's determinant against tr G, with a floor, now takes rank 2
between the beams in the model study from 119 of 1,788 dual-polarized
line-of-sight PRGs to none, and on small line-of-sight channels from up to
143 of about 190 to at most 5 (`runs/19_guard_review.rst`). V3 stays
open, since it needs wider mantissas on the pair path than the partition has
room for. Synthesis is now the same
byte for byte in every folder, and the partition with the new rule, its noise
test and its guards has 77,945 cells against 78,000 (`runs/18_synthesis.rst`,
`runs/18_rank_rule.rst`, `runs/19_guard_review.rst`). No layout of the
new rule exists yet.
The layouts in the table are of the RTL before the rank rule: the partition
of 6f30a9b and the top of 3ef415b on its views, unless a row names another
run. A partition at the new 53% outline (commit 64d628f) reached a clean
detailed route, but its ECO stage did not finish (`runs/18_partition_outline.rst`,
`runs/18_eco_stage.rst`), which moves cells to RVT by slack and halves the
partition's leakage. Timing at the top is an
estimate, since the banks have typical-only views.

## Targets and results

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 941 ps at SS, OCV, 28 ps setup uncertainty | partition met in `func` and `shift` at SS, TT and FF by sign-off after extraction (+5.1 ps at SS); top -63.0 ps at SS (estimate), a classifier counter into a clock-gate enable, 33 endpoints | `signoff run` (slack), `runs/16_partition_adders.rst`, `runs/17_top_on_adder_views.rst` |
| Hold at SS and FF, 8 ps uncertainty | partition -2.4 ps at FF on one endpoint (`rst_n` into `reset_n`), met at SS and TT; top -34.0 ps at SS, -21.3 ps at FF (estimate, no hold buffers after the route) | `signoff run` (slack) |
| Throughput: 24 vectors per PRG in 96 cycles on every carrier | 96 cycles (`bench_prg_cycles`) | `signoff run --only bench` |
| Lookup result exactly 4 cycles after the request | checked on every lookup | testbench `lookups`, `workload` |
| Partition cells (ceiling 52,000, and 1.5 times that after synthesis) | 83,592 after synthesis, 77,945 without buffers and ties, against 78,000, with the rank rule's noise test and guards on the reproducible synthesis (the same netlist in every folder; 76,975 before the noise test, 77,796 before the guards, 77,896 before their limit against tr G); 76,718 in the layout of 6f30a9b | `signoff run --only size`, `runs/18_synthesis.rst`, `runs/18_rank_rule.rst` |
| Top cells (ceiling 24,000) | 18,023 after synthesis, 16,768 without buffers and ties | `signoff run` (size) |
| SLVT at most 35% of cells per level | partition 1.2% in the final database of 6f30a9b, and 2.2% after the ECO stage's flavour recovery on the layout of 64d628f (RVT 68.8%, LVT 29.0%); top 0.1% after placement (commit 16cc083) | `scripts/level_figures.tcl`, `runs/18_eco_stage.rst` |
| At least 90% of flops behind clock gates | partition 99.2% (13,300 of 13,405) in the final database; the top's own flops 85.9% after placement, 98.3% of the design (commit 16cc083) | `scripts/level_figures.tcl` |
| Partition utilization and outline (die at most 34,700 um2, top at most 161,000 um2) | 50.5% of a 260.5 x 133.9 um core in the final database of 6f30a9b (die 36,310 um2); the floorplan now sizes the core at 53% from the netlist, 256.6 x 129.6 um with a die of 34,654 um2 (commit 64d628f, placed at 49.1% before the tree); top die 293.8 x 570.2 um (167,514 um2), not yet rebuilt on the smaller partition | `scripts/level_figures.tcl`, `runs/16_rtl_freeze.rst` |
| Idle at most 15%, one carrier at most 40% of full-load power | sign-off's simulated power of the partition of 6f30a9b and the top of 3ef415b at SS (no glitches): full load 47.80 mW of standard cells, one carrier 40.4%, idle 20.5%, neither met; leakage is 7.05 mW of idle's 9.80 and the top's clock network 2.26 mW; the ECO stage halves the partition's leakage at SS (1.10 to 0.52 mW on 6f30a9b, in its session), not yet on a signed-off layout | `make power-reports`, `runs/power_reports.rst`, `runs/18_eco_stage.rst` |
| Static drop at most 3% at 1.25 times full load | 0.86% on VDD and 0.92% on VSS summed over both levels (partition of 6f30a9b, top of 3ef415b, symbol 3 window; estimate, typical-only SRAM views); sign-off's own drop: partition 0.585% and 0.591% against 0.8%, top 1.34% and 0.84% against 1.6% fed at its bumps | `make ir-maps`, `runs/ir_maps.rst` |
| Clock skew at port registers within 5% of the period | partition 30.7 ps at SS against 47 ps; top 41.4 ps | `signoff run` (clocks) |
| Clock slew at TT at most 60 ps | partition 55.1 ps; top 55.8 ps | `signoff run` (clocks) |
| DRC, LVS, antennas | partition: DRC and LVS pass, router 0 violations, the kit has no antenna rules; top: LVS passed on 16cc083, the bump pads are now M9 meshes with no marker from the kit's deck on a window of six pads in a run by hand (the solid pads had 68 M9.W.5 markers), sign-off's drc and lvs have not run on 3ef415b, the router left 3 M4 spacing violations beside banks 6 and 7 | `signoff run` (drc, lvs, routing) |
| Mutants (26 of 30, 14 of 20 in control) | top 29 of 30 and 16 of 20 in the draw of the new scorer, after the case `tiny_layers` and a single-beat bad channel burst (commit e31d784; 24 of 30 before); partition 26 of 30 and 16 of 20 (whole run on 6f30a9b, before the new scorer) | `signoff run` (mutants), `runs/bench_mutant_survivors.rst`, `runs/10_partition_mutants.rst` |
| Scan: eight chains per partition, chain 8 on `axi_clk`, lockup latches | 8 chains through the four partitions and the top, chain 8 on `axi_clk`, walked in bands by y at the top; the scan stages' chain checks pass; the shift simulation passes on the partition's final netlist of 6f30a9b (8 chains of 1,675 to 1,676 flops, 1,932 cycles), passed on the earlier stitched placed top (commit 4d8099c) and has not run on the top's new chains | `scripts/scan_shift.sh`, `runs/10_top_route.rst` |
| Resets at minimum length, alone and together, from a random start | six of the twelve bench runs start from random states (seeds 3 to 8) and apply the resets in three orders; they pass on the RTL at both levels, on the partition's synthesized and final netlists of 6f30a9b and on the top's synthesized netlist from sign-off's three random starts and all ones; the top's final netlist was not simulated, since no top layout was built | `signoff run` (bench, gatesim), run record *Resets from a random start* |
| No control output unknown after reset | 19 control outputs and 713 gated clocks known for 656 cycles (synthesized netlists) | `scripts/four_state.sh` |
| Flat timing across the hierarchy | partition of 6f30a9b and top of 3ef415b with each copy's SPEF: func SS setup -63.0 ps, hold -77.3 ps at SS and -38.6 ps at FF (`lu_req_*` port paths), paths across the partitions' edges 20 to 32 ps worse in hold than on the partition's Liberty views; not met | `make view-timing`, `runs/18_handoff_views.rst` |
| Coverage 90% of lines and branches | partition 99.5% of lines and 98.6% of branches (whole run on 6f30a9b), top 98.6% and 97.6% (commit 860b716) | `signoff run` (coverage) |

## What is closed and what is open

Closed:
- Specification, interface and review table (`doc/`), with the rank rule of
  review rows M1 and M2 and its own review (rows V1 to V7).
- Bit-exact reference model (`model/`) and generated test cases
  (`tests/cases/`), rebuilt on the rank rule.
- RTL of every unit at full size (`rtl/`) and the self-checking testbench
  (`tb/`), whose twelve runs pass at both levels, six of them from a random
  start with the resets at their minimum length (run record *Resets from a
  random start*). RTL freeze at commit 5f05e07, with the outlines of both
  levels (`runs/16_rtl_freeze.rst`); the scorer changed after it for the
  rank rule (`runs/18_rank_rule.rst`).
- Constraints for both modes at both levels (`sdc/`), plus the flow's own
  merged mode for repair.
- Synthesis gives the same netlist byte for byte in every build folder: the
  design is sorted after `splitnets` and mapped in a second Yosys process
  (`flow/synth_map.tcl`). Each kit full adder is mapped in the polarity that
  saves inverters, annealed with a fixed seed (`runs/18_synthesis.rst`). A
  pass that stores the complement in 3,607 flops saved 4,193 more cells,
  but sign-off's equiv and rtl reject it, so it was taken out again.
- The partition's flow from synthesis to GDS (`flow/`, `Makefile`), with
  content stamps so that a stage reruns only when its inputs change. Its
  floorplan sizes the core at 53% from the netlist's cell area. One ECO
  stage serves both levels (`flow/eco.tcl`): it moves cells to slower
  flavours by slack, repairs slew, setup and hold with new cells, routes
  the changed nets again and judges the result on a fresh extraction
  (`runs/18_eco_stage.rst`). The flavour ECO's reading of -1,161 ps on the
  layout of 6f30a9b was the timer's own worst-slack figure gone stale after
  swaps between path searches, so the stage takes its figures from path
  searches.
- In the partition's whole sign-off run on the layout of 6f30a9b, every
  check passed but slack and electrical.
- The top's flow to GDS (`runs/17_top_on_adder_views.rst`), whose clocks and
  drop fed at the bump pads pass on 3ef415b.
- Hand-off: `make handoff` writes GDS, LEF, Liberty at SS, TT and FF,
  netlist, SPEF, a stand-alone SDC per mode and the database of each level
  with a manifest; `make power-reports` splits each level's power at full,
  one-carrier and idle load; `make ir-maps` draws each rail's drop
  (`runs/18_handoff_views.rst`, `runs/power_reports.rst`,
  `runs/ir_maps.rst`). Integration notes in `doc/integration.rst`.
- The project's own scripts for scan stitching, scan shift, the four-state
  check, level figures, power ratios, flat timing and the summed drop
  (`flow/*/scan_chains.tcl`, `scripts/`), and `make signoff`, which builds
  both levels to GDS and runs sign-off and these scripts on the final
  databases (checked with `make -n` only).
- CI (`make ci`) passes at commit 2e8548a, in 32 minutes on 6 cores of a
  shared machine.

Open (each also in `signoff/pending`):
- The guards' limit against tr G (review rows V8 and V9) has not been
  reviewed outside its change. On random channels at hshift 10 (tr G about
  48) its floor still raises rank 2 by 7 of 240 PRGs, and between the beams
  on small channels 29 to 117 of 240 rank-1 PRGs still read rank 2, fewer
  than without guards (`runs/19_guard_review.rst`).
- The rank rule's review row V3 (correlated channels) is high-severity and
  open. Its limit is the 12-bit mantissas of the pair path, and wider ones
  would cost over 1,200 cells a bit (an estimate) against the 55 left under
  the partition's ceiling after the noise test of V1 (821 cells) and the
  guards of V2, V8 and V9 (149 cells). Gate-level simulation, equivalence, the mutant
  draw and a layout of the noise test and the guards have not run
  (`runs/18_rank_rule.rst`).
- No layout of the new rank rule. The partition at the new outline
  (64d628f, old rule) did not finish its ECO stage: for one added buffer
  its incremental route walked the whole partition (about an hour and 33 GB
  a pass), the first attempt was stopped by the machine's memory limit and
  the next two met pins without access (DRT-1231), so it was stopped
  (`runs/18_partition_outline.rst`). Its port registers reach 55 ps after
  the mean in the stage's own reading, over sign-off's 47 ps. Until a
  partition run passes, the partition's slack and electrical rows of
  6f30a9b and the top's levels row stay open.
- The top (3ef415b, estimates on the banks' typical-only views): setup
  -63.0 ps at SS into the classifier's clock-gate enables, hold -34.0 ps at
  SS on partition outputs into `mom_data_q`, one slew pin, three M4 markers
  beside banks 6 and 7. The ECO stage on that route reached setup -44.7 ps
  and hold +4.4 ps with two router violations, and failed its own targets
  (`runs/18_eco_stage.rst`). A clock structure with unit gates at the root
  and the balance below the gates took idle clock power from 2.23 to
  0.92 mW and gated flops to 90.9%, but lost setup and overflowed global
  route, so it was recorded and not merged (`runs/18_top_clock.rst`).
- Power: idle 20.5% and one carrier 40.4% of full load, on the layouts of
  6f30a9b and 3ef415b (`runs/power_reports.rst`).
- Flat timing and the partition's Liberty views disagree by 20 to 32 ps in
  hold across the partitions' edges, since a view has one clock-to-output
  per edge (`runs/18_handoff_views.rst`).
- Mutants that survive: at the top 28 of the new draw (proved equivalent
  by the project's proof, which sign-off does not read) and 90, 92, 99 and
  103 in control (listed misses); at the partition 12 and 18 of the earlier
  draw (`runs/bench_mutant_survivors.rst`, `runs/10_partition_mutants.rst`).
- Outline goals: the partition die of 6f30a9b is 36,310 um2 against 34,700,
  the top 167,514 um2 against 161,000.
- The twelve bench runs take about 33 s at each level, and CI about 30
  minutes on 6 shared cores, most of it the top's mutant check, against the
  20 minutes aimed at.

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
| `python3 model/test_projection.py` | a second implementation of the hypothesis search, from the specification alone, against the model (`--count N` for N random and edge inputs) |
| `python3 tests/formal/mutant_proof.py N` | equivalence proof of surviving mutant N (12, 14, 15 or 18 of the partition, 28, 90, 92 or 101 of the top), `--control` for a change that must fail |
| `make place-carrier`, `make route-carrier`, `make final-carrier` | the partition's flow to placement, routing, and final views with GDS |
| `make place-top`, `make route-top`, `make final-top` | the top's flow to placement, routing, and final views with GDS, on the partition's views |
| `make scan-shift-carrier`, `make scan-shift-top`, `make four-state`, `make flat-timing`, `make level-figures`, `make summed-drop`, `make signoff-power-ratios` | the project's own checks |
| `make handoff`, `make view-timing`, `make power-reports`, `make ir-maps` | the hand-off views of both levels under `build/handoff/` (see the integration notes), the top timed on the partition's Liberty against flat timing, the power reports of each level at full, one-carrier and idle load, and the IR maps of each rail with the summed drop |
| `make signoff` | both levels to GDS, `signoff run` at each level (into `build/signoff/`) and the own checks on the final databases; `make -k signoff` runs every check after a failure |
| `signoff run signoff/NAME.toml` | sign-off of one level (`--only` for some checks, each with its own `--out`) |

`make ci` runs the model's checks, `signoff run --only lock,design,bench,mutants`
at the top and `--only lock,design,bench` at the partition, the partition's
flow through global placement with its floorplan check, and `signoff run
--early` on the placed partition and on the top's netlist. It took 30
minutes on 6 cores of a shared machine at commit 3ef415b (25 to 27 on an
idle one), longer than the 20 minutes aimed at, because the top's mutant
check takes most of it (19 minutes on 3 cores).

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
