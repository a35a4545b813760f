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

*The partition `ifc_carrier` routed, filled and through its ECO, on the RTL of 51ecf05 and the flow of 131ffff, rebuilt from an empty build folder (run record `runs/28_both_levels_rebuilt.rst`; picture drawn by `flow/image.py` from the final DEF, the same at this size as that of run record 27). Colours mark the units whose register names survive flattening; fill and unnamed cells are grey.*

![fortepiano_ifc final database: four ifc_carrier partitions on the west, the strip on the east with the top's logic and its SRAMs](runs/fortepiano_ifc_final_make_signoff.png)

*The top `fortepiano_ifc` in its final database on the partition views of run record 29, built by make on the flow of 6111608 (run record `runs/30_top_final_and_signoff_chain.rst`; picture by `flow/image.py` from the final DEF).*

**Status: not signed off.** The top has been laid out to its final views
and GDS on the RTL of 51ecf05 for the first time, so the mends of run
records 24 to 26 are in the design that a hand-off takes (run record
`runs/30_top_final_and_signoff_chain.rst`, flow of 6111608, on the
partition of run record `runs/29_eco_kept_nets_and_signoff_by_level.rst`).
`make signoff` on that build, which make began from an empty build folder,
ran both levels to GDS, both sign-off runs, the floorplan and scan check,
the level figures and the power ratios, and stopped when the power ratios
failed; 966773d keeps each own check's status so that the checks after a
failure run, and the rest of the checks ran by the same command lines.

- The partition's whole sign-off run ends SIGNOFF OPEN with exit status 0:
  28 checks pass, lock, slack (+6.3 ps at SS, hold +6.3 ps), clocks (port
  skew 25.6 ps), drc and lvs among them, and only the mutant draw is open
  (25 of 30 against 26; 16 of 20 in control), as `signoff/pending` lists.
- The top's whole sign-off run passes 27 checks, clocks (port skew
  30.4 ps), electrical, ir (1.34% at worst), drc, lvs, routing, gatesim
  (the twelve bench runs on its final netlist) and mutants (28 of 30) among
  them. Slack misses by 2.5 ps at SS in `func` on one endpoint, `scan_in[2]`
  to `u_carrier0/scan_in[2]`, and levels is open on the partition's mutant
  draw. A repeat of the run with the slack miss in `signoff/pending` was
  killed by the out-of-memory killer, so no run has shown the verdict with
  that row.
- Own checks: the floorplan and scan check, level figures, summed drop
  (0.58% at worst against 3%), scan shift, four-state and the netlist bench
  pass; the power ratios fail (idle 15.4% of full load against 15%) and so
  does flat timing (`func` at SS -23.6 ps on 18 endpoints); the
  launch-on-capture pattern passes on the partition's final netlist with SS
  delays and on the final top without delays (59,757 bits).

Top timing and power are estimates, since the banks have typical-only
views. Row V3 (correlated channels) of the rank rule stays open. The
figures below name their run and commit; those of the top come from run
record 30 unless they name another.

## Targets and results

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 941 ps at SS, OCV, 28 ps setup uncertainty | partition met in `func` and `shift` at SS, TT and FF by sign-off (+6.3 ps at SS, layout of run record 29, as on run record 28); top not met: sign-off's slack check reads -2.5 ps at SS in `func` on one endpoint, `scan_in[2]` to `u_carrier0/scan_in[2]`, and meets every other item (0.0 ps at TT and +35.9 ps at FF on a lockup latch's borrowed time; estimate, run record 30); met on the top of 41a4348 (0.0 ps at SS, run record 22) | `signoff run` (slack), `runs/30_top_final_and_signoff_chain.rst`, `runs/29_eco_kept_nets_and_signoff_by_level.rst` |
| Hold at SS and FF, 8 ps uncertainty | partition met at SS, TT and FF (+6.3 ps at FF, run record 29); top met by sign-off (+6.5 ps at SS, +13.6 ps at TT, +4.9 ps at FF; estimate, run record 30) | `signoff run` (slack) |
| Throughput: 24 vectors per PRG in 96 cycles on every carrier | 96 cycles (`bench_prg_cycles`) | `signoff run --only bench` |
| Lookup result exactly 4 cycles after the request | checked on every lookup | testbench `lookups`, `workload` |
| Partition cells (ceiling 52,000, and 1.5 times that after synthesis) | met on run records 27 and 28: 80,908 cells by sign-off's size check (80,911 in the flow's synthesis report), 75,144 without buffers and ties against 78,000, with half adders on inverted inputs where that saves an inverter; not met on run record 26 (83,925 and 78,239) | `signoff run --only size`, `runs/27_half_adders_and_adder_buffers.rst`, `runs/18_synthesis.rst` |
| Top cells (ceiling 24,000) | 18,945 by sign-off's size check without buffers and ties, 20,337 cells in its figures (run record 30, RTL of 51ecf05) | `signoff run` (size), `make synth-top` |
| SLVT at most 35% of cells per level | partition 3.5% after the ECO of run record 29 (3,259 of 93,956 cells); top 1.1% (365 of 32,591 cells) in the final database of run record 30 | `scripts/level_figures.tcl`, `runs/18_eco_stage.rst` |
| At least 90% of flops behind clock gates | partition 99.1% (13,524 of 13,652) in the final database of run record 29; the top's own flops 88.0% (4,535 of 5,153; 618 sit on a clock port), 98.1% of the design (58,631 of 59,761) in the final database of run record 30 | `scripts/level_figures.tcl` |
| Partition utilization and outline (die at most 34,700 um2, top at most 161,000 um2) | partition 53.9% of a 252.7 x 131.8 um core, die 254.880 x 136.080 um (34,684 um2), goal met (run record 29, as on run records 25 to 28); top 286.200 x 561.600 um (160,730 um2), goal met, in its final database of run record 30 | `scripts/level_figures.tcl`, `signoff run` (goals), `runs/30_top_final_and_signoff_chain.rst` |
| Idle at most 15%, one carrier at most 40% of full-load power | sign-off's simulated power of the final pair of run record 30 at SS (no glitches, SRAMs estimated): full load 47.214 mW of standard cells, idle 7.265 mW (15.4%), not met, and one carrier 17.273 mW (36.6%), met; 14.995% and 36.2% on the pair of run record 22 | `scripts/power_ratios.sh`, `make power-reports`, `runs/20_power_ratios.rst` |
| Static drop at most 3% at 1.25 times full load | 0.56% on VDD and 0.58% on VSS summed over both levels (final pair of run record 30, symbol 3 window; estimate, typical-only SRAM views; 0.65% and 0.70% on the pair of run record 22); sign-off's own drop: partition 0.35% at worst against 0.8% (run record 29), top 1.27% on VDD and 1.34% on VSS against 1.6% fed at its bumps (run record 30) | `scripts/summed_drop.sh`, `make ir-maps`, `runs/ir_maps.rst` |
| Clock skew at port registers within 5% of the period | partition 25.6 ps at SS against 47.05 ps (run record 29); top 30.4 ps at SS against 47.05 ps (axi_clk 28.4 ps against 94.1 ps) in its whole run of run record 30 | `signoff run` (clocks) |
| Clock slew at TT at most 60 ps | partition 54.9 ps (run record 29); top 47.0 ps in its whole run of run record 30 | `signoff run` (clocks) |
| DRC, LVS, antennas | partition: DRC and LVS pass on the layout of run record 29, router 0 violations, the kit has no antenna rules; top: DRC (the deck's 258 rules) and LVS pass on its final database of run record 30, router 0 violations, opens and shorts | `signoff run` (drc, lvs, routing) |
| Mutants (26 of 30, 14 of 20 in control) | top 28 of 30 and 15 of 20 in control in its whole run of run record 30 (3 proved equivalent, 1 set aside); before that, top 29 of 30 and 16 of 20 in the draw of the new scorer, after the case `tiny_layers` and a single-beat bad channel burst (commit e31d784; 24 of 30 before); the same with the noise test, and again with the guards after the case `tiny_cross` (28 of 30 without it); partition 25 of 30 and 16 of 20 in its draw on the new scorer after the case `noise_tie` (commit b02f8c8; 24 of 30 before), the same with the guards and the two-register acknowledge, and 25 of 30 and 15 of 20 on the RTLs of run records 24, 25 and 26, and 16 of 20 on the layouts of run records 27 and 28 (control survivors 100 and 108 caught), not met (26 of 30 on 6f30a9b, before the new scorer) | `signoff run` (mutants), `runs/bench_mutant_survivors.rst`, `runs/10_partition_mutants.rst` |
| Scan: eight chains per partition, chain 8 on `axi_clk`, lockup latches | 8 chains through the four partitions and the top, chain 8 on `axi_clk`, walked in bands by y at the top; the scan stages' chain checks pass; the shift simulation passes on the final pair of run record 30 (9 chains, 7,440 to 7,445 flops on chains 0 to 7 and 219 on chain 8, 7,701 cycles), and on the partition's scan netlist of run record 28, its final netlist of run record 27 and its scan netlist of run record 26 (8 chains, 1,963 cycles; 1,962 on run record 25) and its final netlist of run record 24 (1,704 to 1,705 flops, 1,961 cycles; 1,702 to 1,703 on run record 20), and on the top's final netlist of run record 22 (9 chains, 7,291 to 7,295 flops on chains 0 to 7 and 219 on chain 8, 7,552 cycles); one launch-on-capture pattern captures as the zero-delay reference and as worked out from Liberty on the partition's final netlists of run records 28 and 27 with SS delays (13,652 bits equal, none unknown) and run record 25 with SS delays (13,641 bits equal, none unknown; the netlist before the two flavour swaps of its fresh-load fix), and of run record 24 (13,444 bits equal, 190 unknown that depend on SRAM data; 13,431 on run record 20); on 6f30a9b and 3ef415b it captured through the clock gates as worked out from Liberty, on the partition with and without SS delays (12,255 bits), on the top without delays only (56,909 bits), and again without delays on the top's final netlists of run records 21 and 22 (57,926 of 58,570 bits agree, the rest depend on SRAM data); no transition-fault coverage | `scripts/scan_shift.sh`, `scripts/loc_capture.sh`, `runs/10_top_route.rst`, `runs/18_launch_on_capture.rst` |
| Resets at minimum length, alone and together, from a random start | six of the twelve bench runs start from random states (seeds 3 to 8) and apply the resets in three orders; they pass on the RTL at both levels and, in sign-off's gatesim, on the synthesized and final netlists of both levels from three random starts and all ones (partition of run record 29, top of run record 30) | `signoff run` (bench, gatesim), run record *Resets from a random start* |
| No control output unknown after reset | 19 control outputs and 780 gated clocks known for 656 cycles (synthesized netlists of both levels of run records 29 and 30; and at 131ffff, run records 27 and 28, and on the RTLs of run records 24, 25 and 26; 713 gated clocks before) | `scripts/four_state.sh` |
| Flat timing across the hierarchy | not met on the final pair of run record 30: `func` at SS setup -23.6 ps on 18 endpoints (hold +4.7 ps), at FF setup +37.9 ps and hold +6.3 ps; `shift` met at SS and FF, `scan_en` within 13.1 ns of its 20 ns; met on the pair of run record 22 (setup 0.0 ps, hold +3.9 ps at SS) | `scripts/flat_timing.sh`, `runs/30_top_final_and_signoff_chain.rst` |
| Coverage 90% of lines and branches | partition 100% of lines and 99.9% of branches (whole runs of run records 28 to 30), top 99.93% and 99.73% (whole run of run record 30) | `signoff run` (coverage) |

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
  saves inverters, annealed with a fixed seed (`runs/18_synthesis.rst`),
  and so is each half adder, which takes inverted inputs as the full adder
  with its carry input tied to 1 (run record 27). A
  pass that stores the complement in 3,607 flops saved 4,193 more cells,
  but sign-off's equiv and rtl reject it, so it was taken out again.
- The partition's flow from synthesis to GDS (`flow/`, `Makefile`), with
  content stamps so that a stage reruns only when its inputs change. Its
  floorplan sizes the core at 53% from the netlist's cell area and holds
  the die to the outline goal. One ECO stage serves both levels
  (`flow/eco.tcl`): it moves cells to slower flavours by slack, mends what
  is left by flavour swaps where it can, and only then repairs with new
  cells, routes the changed nets again and judges the result on a fresh
  extraction (`runs/18_eco_stage.rst`, `runs/19_partition_noise_test.rst`). The flavour ECO's reading of -1,161 ps on the
  layout of 6f30a9b was the timer's own worst-slack figure gone stale after
  swaps between path searches, so the stage takes its figures from path
  searches.
- The partition with the noise test, the guards and the two-register
  sleep acknowledge, routed at the outline goal: in its whole sign-off run
  every check passes but the mutant draw, slack, electrical, drc and lvs
  among them (`runs/20_partition_guards.rst`, figures in
  `runs/signoff.csv`).
- The top's flow to GDS on the guards' partition views
  (`runs/21_top_grid_and_clock_pins.rst`, `runs/22_top_slew_margin.rst`):
  its whole sign-off run passes 28 checks on its final database, the drop
  at its bumps, clocks, slack, electrical, drc and lvs among them, and is
  open on levels alone. Its ECO stage routes every signal wire but the clock's
  afresh and runs a second pass when the incremental route stalls
  (`flow/top/eco_reroute.tcl`, `flow/top/eco_rerouted.tcl`), and its
  post-route clock stages (`flow/top/clock_eco*.tcl`) close port skew and
  clock-pin slew.
- Hand-off: `make handoff` writes GDS, LEF, Liberty at SS, TT and FF,
  netlist, SPEF, a stand-alone SDC per mode and the database of each level
  with a manifest; `make power-reports` splits each level's power at full,
  one-carrier and idle load; `make ir-maps` draws each rail's drop
  (`runs/18_handoff_views.rst`, `runs/power_reports.rst`,
  `runs/ir_maps.rst`). Integration notes in `doc/integration.rst`.
- The project's own scripts for scan stitching, scan shift, a
  launch-on-capture pattern (`runs/18_launch_on_capture.rst`), the four-state
  check, level figures, power ratios, flat timing and the summed drop
  (`flow/*/scan_chains.tcl`, `scripts/`), and `make signoff`, which builds
  both levels to GDS and runs sign-off and these scripts on the final
  databases. Each check keeps its exit status and the target fails at its
  end on any failure (966773d, `make test-signoff-chain`, in CI); on the
  build of run records 29 and 30 it ran up to the power ratios, before that
  change.
- The ECO's delay buffers for the hold endpoints that repair leaves go
  before the last load pin on the endpoint's worst hold path whose net and
  cell are not kept, so a tap register on a stream crossing is buffered
  ahead of its port buffer (`flow/hold_buffers.tcl`). `make
  test-hold-buffers`, in CI, passes on the partition's global placement and
  fails with the endpoint as the only pin choice; a probe on the top's
  placement of run record 29 put the four `res_last_q` registers' buffers
  before their port buffers with no refusal. A last pass that misses a
  target keeps its result and lists the miss in `build/LEVEL/reports/misses/`
  (`flow/misses.tcl`), so the flow reaches sign-off, which judges it.
- Discard recovery and per-slot configuration (run record 24): one channel
  window per slot, tied to its residual stream, a discard in symbol 3 that
  clears the moment unit's preload, and the configuration with the kappa
  thresholds latched at the pins' first beat of symbol 0 (3 cycles of lead
  for a write), with a bench case for each fault that failed before.
- Channel windows drawn at the pins (run record 25): the channel TREADY
  falls on the edge where the pins take a slot's first residual beat, the
  controller's window strobes for beats ahead of it are ignored, and the
  interface bounds the offer of a channel burst at the cycle after that
  edge, with bench cases 5a to 5d.
- The ECO's port-clock step takes back a clock swap to RVT that leaves a
  register below it short of hold, so that the stage closes by flavour
  swaps without a route (run record 26).
- Late channel bursts (run record 26, RTL of 51ecf05): a keep window holds
  its slot's burst whatever the residual stream brings, a TUSER-0 beat is a
  slot start at the pins only once the slot before owes no channel burst,
  a reset drops the rest of the interrupted slot's burst, and the interface
  bounds a channel burst's end at the next slot's first residual beat, with
  bench cases 6a to 6c that fail on the RTL before and the source's end
  bound checked in every run.
- The partition on the RTL of 51ecf05 and the flow of 131ffff (run record
  27): synthesis under the size ceiling (75,144 logic cells), port skew
  within 27.0 ps, and a global-route step that buffers full-adder outputs
  on long wires. Rebuilt by `make` from an empty build folder (run record
  28), its whole sign-off run in this checkout passes 27 checks, lock,
  slack, clocks (port skew 26.5 ps), size, electrical, drc, lvs, ir,
  gatesim, rtl and equiv among them, and ends SIGNOFF OPEN on the mutant
  draw alone. The scan shift passes on its final netlist, the four-state
  check on both levels' netlists, and the bench's twelve runs with the sleep
  monitor on its final netlist inside the top's synthesized netlist.
- The top's floorplan and scan check runs: `make check-floorplan-top` on its
  placement and `make signoff` on its final database, with the pin sides of
  the floorplan; it passes on a top placed on early partition views and
  on the final tops of run records 25 and 30, and fails on a pin moved to the wrong
  edge and on a wire moved above M7 (run records 24 and 25).
- CI (`make ci`) from a fresh clone with an empty HOME passes at f7dee74,
  with the test of `make signoff`'s chain, in 45 minutes on 4 cores of a
  shared machine (50 minutes at 6111608); the later commits change only
  this README and the run records.

Open, with the weaknesses found (the sign-off items and own checks that are
open stand also in `signoff/pending`):
- The ECO's port-clock step counts registers fed from `scan_in` among its
  port registers, and a swap for one of them can cost its scan-in hold; it
  takes such a swap back. The flow's mode now gives the scan inputs 25 ps
  more hold, and on run record 27 no swap was taken back. When the ECO does
  need a route, its whole-partition detailed route stalled at 816 spacing
  markers on M1 and M2 that the route before it did not have (run record
  26); run record 27 needed no route, and the cause was not found.
- The adder-output buffers at global route are chosen by two thresholds
  (loads over 4 um away, slack under 20 ps), set from one route (run record
  27); 444 buffers on that layout. The half adders on inverted inputs add
  1,756 tie cells, and the partition's power at SS rose from 27.24 to
  27.75 mW (sign-off's workload, run records 26 and 27). On the final pair
  of run record 30 idle power is 15.4% of full load against 15% (7.265
  against 47.214 mW of standard cells at SS, `scripts/power_ratios.sh`),
  not met; one carrier is 36.6% against 40%.
- The top misses setup at SS in `func` by 2.5 ps at sign-off on one
  endpoint, `scan_in[2]` to `u_carrier0/scan_in[2]` (run record 30,
  estimate). The limits give the scan ports 380 ps in `func`; the two SLVT
  port buffers and about 117 um of wire take 82 ps from the port to the
  partition's pin, and the partition asks this scan input to arrive 10.7 to
  76.8 ps earlier than its other seven, since ten BUFx2 hold buffers (321 ps
  at SS) stand before its first flop. The ECO and clock stages mend setup
  only by flavour swaps, so the flow listed the miss; larger port buffers
  made the path 6.4 ps slower in a probe. Flat timing on the final pair
  reads the same input -23.6 ps at SS. No mend has been laid out.
- Flat timing on the final pair of run record 30 fails `func` at SS:
  setup -23.6 ps, 18 endpoints: carrier 0's scan inputs (above), the
  late-channel registers `three_seen` and `burst_owed` and one clock gate's
  enable in every carrier (-17.1 to -7.5 ps), and `error_q[3]` at the top
  (-0.06 ps). The views that sign-off reads meet all but the scan input;
  flat reads these paths 8 to 17 ps worse, and the cause was not read.
- `make signoff` stopped on the power ratios' failure on that build, since
  a failed own check failed its recipe and the checks after it waited on
  it; 966773d keeps each check's status and goes on
  (`make test-signoff-chain`), and the later checks ran by the same
  command lines outside make. The mended target has not itself run from an
  empty build folder, and the top's run of the whole target took about 3 h
  after its ECO (run records 29 and 30).
  The probe of the pin choice on the top did not reach the wake registers.
  The detailed route of the partition repeats neither across builds nor,
  so, its layout (run records 28 and 29), though the thread count is pinned.
- On the routed top every incremental detailed route stopped with DRT-1231
  on `mom_data_q[428]/SE`, a net no edit touched, and its retry left shorts
  in the strip that did not clear. The ECO's second pass and the clock
  stages now destroy, before their route, the scan-enable wires of the three
  flops where the router stopped on this top; so the ECO's second pass met no
  stop and routed clean in four iterations (101, 14, 3, 0 violations). The list is of this layout
  and a new stop still goes to the retry. Destroying all 299 scan-enable
  wires instead also avoided the stop but left a few hundred violations
  after seven iterations. The enable-copy stage, which ran before this,
  handles the stop by routing the top again from its guides (45 minutes).
  The clock stage's two rounds and the clock ECO on that top met no stop.
  The cause in the router was not found.
- 21 of the 36 stream crossings read 294 to 509 ps of slew at their load at
  SS after the ECO, against the cells' 320 ps: they run 260 um of M6 beside
  other wires with up to 63 fF of coupling, and repair may not buffer them.
  The clock stage routes the 16 over 300 ps again at three times the
  spacing on M6 and twice on M5, at the minimum width; on the layout of run
  record 24 that left 296.9 ps at most (run record 25). Double width had
  done the same but broke the kit's M6 width rule.
- After the ECO the snapshot's tap registers of carriers 1 and 2 read up to
  63.9 ps after their clock's mean at SS, against sign-off's 47.05 ps,
  behind ICGx1 gates with up to 279 ps of output slew. The clock stage's
  BUFx12f at each slow gate's output, its second round's delay buffers on
  the three registers that the buffers made early, and the clock ECO's
  swaps above late registers left -39.2 to +38.1 ps on that layout (run
  record 25). On the final top of run record 30 sign-off reads port skew
  30.4 ps at SS against 47.05 ps.
- The snapshot and tag registers add about 1,060 flops and their clock
  gates at the top; idle power is 15.4% of full load on the final pair of
  run record 30 against 15%, where it had under 0.01 points to spare on the
  old tree (run record 22).
- The partition's control draw catches 16 of 20 (bar 14) on run records 27 and 28.
  Survivor 100 of run record 25 is caught by a slot with beat gaps at the
  end of the small_counts run, and survivor 108 of run record 26 by bench
  case 6d; 107, 109, 110 and 112 are argued equivalent
  (`runs/carrier_mutant_survivors.rst`). The slot that catches 100 depends
  on the source's random beat gaps at seed 1.
- The bench's early configuration writes are taken 4 cycles ahead of the
  first beat, not at the 3 cycles that the interface gives, since the
  `axi_clk` edges fall every second cycle. The flip bound of 260 cycles is
  derived from the classifier's queues and a bench figure for the moment
  pipeline, not measured with the queues full. The twelve bench runs take
  34.5 s at a load of 10 with cases 6a to 6c and 42.1 s beside a detailed
  route with the new small_counts slot as well, against the 40 s that
  design.json gives them; sign-off's bench passed on them.
- The guards' limit against tr G (review rows V8 and V9) has not been
  reviewed outside its change. On random channels at hshift 10 (tr G about
  48) its floor still raises rank 2 by 7 of 240 PRGs, and between the beams
  on small channels 29 to 117 of 240 rank-1 PRGs still read rank 2, fewer
  than without guards (`runs/19_guard_review.rst`).
- The rank rule's review row V3 (correlated channels) is high-severity and
  open. Its limit is the 12-bit mantissas of the pair path, and wider ones
  would cost over 1,200 cells a bit (an estimate). After the noise test of
  V1 (821 cells) and the guards of V2, V8 and V9 (149 cells) 55 cells were
  left under the partition's ceiling (`runs/18_rank_rule.rst`); with half
  adders on inverted inputs 2,856 logic cells are left (run record 27),
  room for about two bits, which has not been tried.
- The partition's own mutant draw catches 25 of 30 against 26, on the
  scorer of the rank rule and again on the RTL with the guards and the
  two-register acknowledge. Of its five survivors, 13 and 29 are proved
  equivalent by the project's own proofs, which sign-off does not read, the
  proof of 11 and 15 (the projection's clock gate held open) stays
  undecided after an hour, and 28 needs a direction start moved by an odd
  number of edges, which takes a direction write held off for three cycles,
  where the moment bank refuses the projection for two at most (measured
  over the twelve runs, `runs/bench_mutant_survivors.rst`).
  No legal input shows any of them at the ports, so this check cannot pass
  by tests, and the partition's whole run ends open on it alone. The top's
  draw, which CI runs, passes.
- The partition's hold at FF has 7.0 ps of margin (run record 27), where
  flat timing read a few ps worse inside the top
  (`runs/20_partition_guards.rst`).
- The top's whole run of run record 22 (estimates on the banks' typical-only
  views) is open on levels alone, since the partition's run is. The
  post-route clock stages that closed its port skew and clock-pin slew add
  a buffer before the far sinks of each slow tree net and a delay buffer
  for each early port register, and mend the timing they move in two ECO
  passes. The cause, tree nets that the tree stage stretches to registers
  up to 77 um from their driver in the strip, is not fixed
  (`runs/21_top_grid_and_clock_pins.rst`, `runs/22_top_slew_margin.rst`).
  The ECO's incremental route still stalls in the strip (184 violations
  around the `scan_en` nets), and the stage then routes every signal wire
  but the clock's again.
  The path from carrier 3's chain-7 lockup latch, which launches on the
  falling edge, through a 400 um wire to the top's first band-7 flop keeps
  1.6 ps and binds the ECO. It is timed at the core period in `func` as
  well as in the flow's merged mode, since the kit's scan flops put no
  condition on their SI checks. Chains that enter their band through a
  flop beside the latch gave it 371 ps on a trial build (run record 23).
- A clock structure with unit gates at the root and the balance below the
  gates took idle clock power from 2.23 to 0.92 mW and gated flops to
  90.9%, but lost setup and overflowed global route, so it was recorded and
  not merged (`runs/18_top_clock.rst`).
- Sleep handshake: the sleep run puts a TVALID at each edge around the
  handshake, and a monitor that `scripts/run_bench.sh` binds into the bench
  checks the acknowledge, both TREADYs and the carrier gate at each
  partition's own ports (run record 20). Sign-off's bench may not reach
  inside the design, so the monitor is not part of sign-off's gate-level or
  mutant checks. It runs on the RTL in CI, and `make signoff-netlist-bench`
  runs it with all twelve runs on the final netlists of both levels without
  delays: they pass on the partition of 700e9df and the top of 41a4348, on
  the partition of 9f401eb inside the top carried to its final views on the
  layout of run record 24 (run record 25), on the final partition of run
  record 27 inside the top's synthesized netlist of 131ffff, and on the
  final pair of run record 30 (items of run records 24 to 26 among the
  twelve runs: the `errors`, `late_channel` and `registers` runs), and
  fail on a copy of the partition's netlist whose acknowledge is tied high
  (run record 23).
- Power: idle is 15.4% of full load on the final pair of run record 30,
  not met (above). On the final pair of run record 22 it was 6.801 of
  45.356 mW, 14.995% against 15%, under 0.01 points to spare. The top's clock network takes 2.247 mW of it,
  0.93 mW of that in 340 BUFx4 of the tree stage's balance chains, which
  toggle ahead of gates and above free registers while every carrier
  sleeps. Built as BUFx2 where they drive only the next buffer, they left
  the ECO 17.9 ps short at SS on that lockup path; on its unclosed database
  idle read 14.69% (an estimate) (`runs/22_top_slew_margin.rst`,
  `runs/20_power_ratios.rst`). Rebuilt with the short lockup paths
  (0d59f8c), the variant closed its ECO, passed sign-off's slack and read
  idle at 14.73% (6.661 of 45.219 mW, top idle clock 2.111 mW; an
  estimate), but its clock stage left 9 clock pins over 60 ps at TT
  (77.8 ps), so it is not in the flow either (run record 23).
- `scan_en` takes 13.9 ns at SS from its pin to the last clock-gate test
  enable, through a chain of about 40 buffers, within the 20 ns that the
  test protocol allows (`scripts/flat_timing.sh`). Timed on the views, hold
  at SS on the top's port paths reads 13.5 ps better on average than flat
  timing, and 14.1 ps on `cc3_chn_tlast` (`make view-timing`, run record
  22); flat, the worst of those paths keeps 70.5 ps. The view's hold margin
  agrees with the layout within 2 ps on that path; the difference is the
  port budgets' reference pin, the register nearest the mean clock arrival,
  which flat is a partition register with an earlier early arrival (run
  record 23).
- Mutants that survive: at the top, in the whole run of run record 30, 14
  and 28 of the draw (28 of 30 caught) and 90, 92, 99, 102 and 107 in
  control (15 of 20). 28 is proved equivalent by the project's proof, which
  sign-off does not read; 14 (a constant bit inverted in the carrier-reset
  branch of `slot_mark_q`, `rtl/fortepiano_ifc.sv`) and 107 (the
  controller's `take` held at 0 in the logic of `prev_symbol`) are new to
  the top's draw on this RTL and have no better test yet; at the partition 11, 13, 15, 28 and 29
  of the draw on the new scorer, unchanged on the RTL with the guards and
  the two-register acknowledge, of which 13 and 29 are proved equivalent by
  the project's proofs and 11, 15 and 28 are argued equivalent
  (`runs/bench_mutant_survivors.rst`, `runs/10_partition_mutants.rst`, run
  record 20).
- Test: the top's launch-on-capture pattern ran without delays only. A
  delay-annotated run (`LOC_SDF=1`) was started on the top of 41a4348 and
  had not finished after 4 h 45 min (Icarus held 5.5 GB, so time and not
  memory is the limit; run record 23); no transition-fault coverage is
  claimed, because ABC's
  `&fftest` found no pattern on the partition in 300 s
  (`runs/18_launch_on_capture.rst`).
- CI takes 30 to 48 minutes on 4 to 6 shared cores, most of it the top's mutant
  check, against the 20 minutes aimed at.

## Using the repository

Tools: Yosys with `read_slang`, OpenROAD, Verilator, Icarus, KLayout,
Python 3, and the machine's `signoff` command, which is the project's
sign-off. The ASAP7 kit is taken from the ORFS installation (`FLOW_HOME`,
default `/opt/orfs/flow`).

| Command | What it does |
|---|---|
| `make ci` | the test command, as run by CI |
| `scripts/run_bench.sh` | builds the testbench with Verilator, with the sleep monitor bound in (`scripts/sleep_monitor.sv`), and runs every run |
| `python3 model/test_model.py` | the model's own checks |
| `python3 model/test_projection.py` | a second implementation of the hypothesis search, from the specification alone, against the model (`--count N` for N random and edge inputs) |
| `python3 tests/formal/mutant_proof.py N` | equivalence proof of surviving mutant N (12, 14, 18 or 29 of the partition, 28, 90, 92 or 101 of the top), `--control` for a change that must fail |
| `make place-carrier`, `make route-carrier`, `make final-carrier` | the partition's flow to placement, routing, and final views with GDS |
| `make place-top`, `make route-top`, `make final-top` | the top's flow to placement, routing, and final views with GDS, on the partition's views |
| `make scan-shift-carrier`, `make scan-shift-top`, `make loc-carrier`, `make loc-top`, `make four-state`, `make flat-timing`, `make level-figures`, `make summed-drop`, `make signoff-power-ratios`, `make signoff-netlist-bench` | the project's own checks |
| `make handoff`, `make view-timing`, `make power-reports`, `make ir-maps` | the hand-off views of both levels under `build/handoff/` (see the integration notes), the top timed on the partition's Liberty against flat timing, the power reports of each level at full, one-carrier and idle load, and the IR maps of each rail with the summed drop |
| `make unit-size` | cells, logic cells, flops and area of every RTL unit of both levels, shared out of the flat netlists, written to `build/unit_size/size.rst` as the tables of section Size in the microarchitecture notes |
| `make signoff` | both levels to GDS, `signoff run` at each level (into `build/signoff/`; the partition's as soon as its own layout is done, whatever becomes of the top's) and the own checks on the final databases, one after the other; each keeps its exit status (`build/signoff/LEVEL.exit`, `build/signoff/checks/TARGET.exit`), so a failed verdict or check stops none after it, and each has its own target. It ends by listing the targets that the flow's last passes left unmet (`build/LEVEL/reports/misses/`, `flow/misses.tcl`), each own check's and each level's exit status, and fails if one failed or left none |
| `make test-signoff-chain` | `flow/signoff.mk` with stub commands (`tests/flow/signoff_chain.sh`): with a failing own check or failing sign-off runs every later check still runs and `make signoff` fails naming the failure |
| `make test-hold-buffers` | the ECO's delay-buffer pin choice behind a kept net, on the partition's global placement (`tests/flow/hold_buffers.tcl`), and the same test with the endpoint as the only choice, which must fail |
| `make check-floorplan-carrier`, `make check-floorplan-top` | the floorplan and scan targets on each level's placement (`scripts/check_floorplan.tcl`) |
| `signoff run signoff/NAME.toml` | sign-off of one level (`--only` for some checks, each with its own `--out`) |

`make ci` runs the model's checks, `signoff run --only lock,design,bench,mutants`
at the top and `--only lock,design,bench` at the partition, the bench again
with the sleep monitor (`scripts/run_bench.sh`), the partition's
flow through global placement with its floorplan check and the test of the
ECO's delay-buffer pin choice (`make test-hold-buffers`) and of `make
signoff`'s chain (`make test-signoff-chain`), and `signoff run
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
| `tests/flow/` | tests of flow steps on a level's database |
| `sdc/`, `flow/`, `scripts/` | constraints, flow scripts, checks |
| `signoff/`, `design.json`, `designs/` | sign-off configurations, locked limits and open items |
| `runs/` | run table and run records |
