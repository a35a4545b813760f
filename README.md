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

**Status: not signed off.** The flow of 6111608 puts the ECO's hold delay
buffers behind nets kept from edits, lets a last pass that misses a timing
or routing target keep its result and list the miss, and makes `make
signoff` sign off the partition as soon as its own layout is done (run
record `runs/29_eco_kept_nets_and_signoff_by_level.rst`). `make signoff`
itself has not yet run to its end from an empty build folder on this flow.

The partition, on the RTL of 51ecf05 with the late-channel-burst windows
(run record `runs/26_late_channel_bursts.rst`) and the flow of 131ffff
(half adders on inverted inputs, adder buffers at global route; run record
`runs/27_half_adders_and_adder_buffers.rst`), was rebuilt by `make` from an
empty build folder twice, on the flows of 131ffff (run record
`runs/28_both_levels_rebuilt.rst`) and 6111608 (run record 29). Synthesis
and global route repeat each time; the detailed route does not quite, so
each build is a layout of its own. On the layout of run record 29 the whole
sign-off run ends SIGNOFF OPEN, with exit status 0: 27 checks pass, lock
among them, and only the mutant draw is open (25 of 30 against 26; 16 of 20
in control), as `signoff/pending` lists. Its ECO closed by flavour swaps
alone: setup +6.3 ps at SS and hold +6.3 ps at FF, port skew 25.6 ps, at
53.9% of the core at the outline goal; `runs/signoff.csv` holds its
figures. The partition's figures below come from run record 28 unless they
name another run; run record 29 compares the two layouts, which differ by
under 1 ps in slack and skew.

The top has not been laid out to the end on either partition. Its build on
the views of run record 29 routed clean, and its ECO's first pass put the
delay buffers of a tap register on a stream crossing before its port
buffer, routed clean and read setup -18.5 ps at SS, so make routed the
whole top again (clean, -8.1 ps); the second pass routed clean, kept setup
at -8.1 ps at SS (estimates), listed that miss in
`build/fortepiano_ifc/reports/misses/` and let make go on to the clock
stages, which had not ended when this README was last changed (run record
29). On run record 28's
views it placed, passed the floorplan and scan check on its placement,
routed clean, and was in its ECO when that build stopped. The last top
layout that ran to the end and through a whole sign-off run is that of
41a4348 (run record 22), on the RTL before run record 24, so the design
that a hand-off would take today still lacks the mends of run records 24
to 26 at the top. The top's figures below come from that layout unless
they name run record 27, 28 or 29. Row V3 (correlated channels) of the
rank rule stays open. Timing at the top is an estimate, since the banks
have typical-only views. The figures below name their run and commit.

## Targets and results

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 941 ps at SS, OCV, 28 ps setup uncertainty | partition met in `func` and `shift` at SS, TT and FF by sign-off (+6.3 ps at SS, layout of run record 28; +7.9 ps on run record 27); top met by sign-off's slack check in its whole run (0.0 ps at SS and TT, +16.6 ps at FF; estimate, run record 22, 41a4348), and 0.0 ps at SS in the timing run of the top on the views of run record 26 (run record 27) | `signoff run` (slack), `runs/27_half_adders_and_adder_buffers.rst`, `runs/22_top_slew_margin.rst` |
| Hold at SS and FF, 8 ps uncertainty | partition met at SS, TT and FF (+7.0 ps at FF and +25.0 ps at SS, run record 28, as on run record 27); top met by sign-off (+6.2 ps at SS, +5.4 ps at FF; estimate, run record 22; +7.5 ps on the views of run record 26, run record 27) | `signoff run` (slack) |
| Throughput: 24 vectors per PRG in 96 cycles on every carrier | 96 cycles (`bench_prg_cycles`) | `signoff run --only bench` |
| Lookup result exactly 4 cycles after the request | checked on every lookup | testbench `lookups`, `workload` |
| Partition cells (ceiling 52,000, and 1.5 times that after synthesis) | met on run records 27 and 28: 80,908 cells by sign-off's size check (80,911 in the flow's synthesis report), 75,144 without buffers and ties against 78,000, with half adders on inverted inputs where that saves an inverter; not met on run record 26 (83,925 and 78,239) | `signoff run --only size`, `runs/27_half_adders_and_adder_buffers.rst`, `runs/18_synthesis.rst` |
| Top cells (ceiling 24,000) | 20,349 after the flow's synthesis at 131ffff (20,606 on the RTL of run record 24 before half adders took inverted inputs; 18,023 by sign-off's size check before that RTL change, 16,768 without buffers and ties) | `signoff run` (size), `make synth-top` |
| SLVT at most 35% of cells per level | partition 3.5% after the ECO of run record 28 (RVT 65.5%, LVT 30.9%; 3.5% on run record 27); top 1.3% (353 of 27,933 cells) in the final database of run record 22 | `scripts/level_figures.tcl`, `runs/18_eco_stage.rst` |
| At least 90% of flops behind clock gates | partition 99.1% (13,524 of 13,652) in the final database of run record 28, as on run record 27; the top's own flops 86.3% (3,528 of 4,090; 562 sit on a clock port), 98.3% of the design (57,588 of 58,574) in the final database of run record 22 | `scripts/level_figures.tcl` |
| Partition utilization and outline (die at most 34,700 um2, top at most 161,000 um2) | partition 53.9% of a 252.7 x 131.8 um core, die 254.880 x 136.080 um (34,684 um2), goal met (run record 28, as on run records 25 to 27); top 286.038 x 561.600 um (160,639 um2) in its final database on these views (run record 20), and 160,578 um2 on the views of run record 26 (run record 27) | `scripts/level_figures.tcl`, `signoff run` (goals), `runs/27_half_adders_and_adder_buffers.rst`, `runs/19_top_on_early_noise_views.rst` |
| Idle at most 15%, one carrier at most 40% of full-load power | sign-off's simulated power of the final pair of run record 22 at SS (no glitches, SRAMs estimated): full load 45.356 mW of standard cells, idle 6.801 mW (14.995%, printed 15.0%) and one carrier 16.441 mW (36.2%), both met, idle by under 0.01 points (14.96% on the pair of run record 21) | `scripts/power_ratios.sh`, `make power-reports`, `runs/20_power_ratios.rst` |
| Static drop at most 3% at 1.25 times full load | 0.65% on VDD and 0.70% on VSS summed over both levels (partition of 700e9df, top of 41a4348, symbol 3 window; estimate, typical-only SRAM views; the same on the top of 14ea28c); sign-off's own drop: partition 0.35% at worst against 0.8% (run record 28, as on run record 27), top 1.26% on VDD and 1.42% on VSS against 1.6% fed at its bumps (run record 22, `make ir-maps`; 1.34% at worst on the views of run record 26, run record 27; 1.263% and 1.417% in run record 21, 1.83% and 2.18% on the grid of run record 20), and 1.418% at worst in the whole run of run record 22 | `make ir-maps`, `runs/ir_maps.rst`, `runs/21_top_grid_and_clock_pins.rst` |
| Clock skew at port registers within 5% of the period | partition 26.5 ps at SS against 47.05 ps (run record 28; 27.0 ps on run record 27); top 34.8 ps against 47.05 ps in its whole run (run record 22), and 33.7 ps on the views of run record 26 (run record 27) | `signoff run` (clocks) |
| Clock slew at TT at most 60 ps | partition 54.9 ps (run record 28, as on run record 27); top 57.0 ps in its whole run (run record 22), and 42.3 ps on the views of run record 26 (run record 27) | `signoff run` (clocks) |
| DRC, LVS, antennas | partition: DRC and LVS pass on the layout of run record 28 (and 27), router 0 violations, the kit has no antenna rules; top: DRC (the deck on the windows sign-off draws) and LVS pass on its final database of run record 22, router 0 violations | `signoff run` (drc, lvs, routing) |
| Mutants (26 of 30, 14 of 20 in control) | top 29 of 30 and 16 of 20 in the draw of the new scorer, after the case `tiny_layers` and a single-beat bad channel burst (commit e31d784; 24 of 30 before); the same with the noise test, and again with the guards after the case `tiny_cross` (28 of 30 without it); partition 25 of 30 and 16 of 20 in its draw on the new scorer after the case `noise_tie` (commit b02f8c8; 24 of 30 before), the same with the guards and the two-register acknowledge, and 25 of 30 and 15 of 20 on the RTLs of run records 24, 25 and 26, and 16 of 20 on the layouts of run records 27 and 28 (control survivors 100 and 108 caught), not met (26 of 30 on 6f30a9b, before the new scorer) | `signoff run` (mutants), `runs/bench_mutant_survivors.rst`, `runs/10_partition_mutants.rst` |
| Scan: eight chains per partition, chain 8 on `axi_clk`, lockup latches | 8 chains through the four partitions and the top, chain 8 on `axi_clk`, walked in bands by y at the top; the scan stages' chain checks pass; the shift simulation passes on the partition's scan netlist of run record 28, its final netlist of run record 27 and its scan netlist of run record 26 (8 chains, 1,963 cycles; 1,962 on run record 25) and its final netlist of run record 24 (1,704 to 1,705 flops, 1,961 cycles; 1,702 to 1,703 on run record 20), and on the top's final netlist of run record 22 (9 chains, 7,291 to 7,295 flops on chains 0 to 7 and 219 on chain 8, 7,552 cycles); one launch-on-capture pattern captures as the zero-delay reference and as worked out from Liberty on the partition's final netlists of run records 28 and 27 with SS delays (13,652 bits equal, none unknown) and run record 25 with SS delays (13,641 bits equal, none unknown; the netlist before the two flavour swaps of its fresh-load fix), and of run record 24 (13,444 bits equal, 190 unknown that depend on SRAM data; 13,431 on run record 20); on 6f30a9b and 3ef415b it captured through the clock gates as worked out from Liberty, on the partition with and without SS delays (12,255 bits), on the top without delays only (56,909 bits), and again without delays on the top's final netlists of run records 21 and 22 (57,926 of 58,570 bits agree, the rest depend on SRAM data); no transition-fault coverage | `scripts/scan_shift.sh`, `scripts/loc_capture.sh`, `runs/10_top_route.rst`, `runs/18_launch_on_capture.rst` |
| Resets at minimum length, alone and together, from a random start | six of the twelve bench runs start from random states (seeds 3 to 8) and apply the resets in three orders; they pass on the RTL at both levels, on the partition's synthesized and final netlists of 6f30a9b and on the top's synthesized netlist from sign-off's three random starts and all ones; the top's final netlist was not simulated, since no top layout was built | `signoff run` (bench, gatesim), run record *Resets from a random start* |
| No control output unknown after reset | 19 control outputs and 780 gated clocks known for 656 cycles (synthesized netlists of both levels at 131ffff, run records 27 and 28, and on the RTLs of run records 24, 25 and 26; 713 gated clocks before) | `scripts/four_state.sh` |
| Flat timing across the hierarchy | final pair of run record 22 with each copy's SPEF: func met at SS (setup 0.0 ps, hold +3.9 ps) and FF (setup +18.9 ps, hold +5.4 ps); shift met at SS (setup +837.7 ps, hold +9.6 ps) and FF, with `scan_en` bounded at the 20 ns that the test protocol allows after it changes (13.9 ns at SS); met (setup -0.2 ps at SS on the pair of run record 21) | `scripts/flat_timing.sh` |
| Coverage 90% of lines and branches | partition 100% of lines and 99.9% of branches (whole run of run record 28, as on 27, 26 and 25), top 99.9% and 99.6% (whole run of run record 20, RTL before the change) | `signoff run` (coverage) |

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
  databases. Its order was checked with `make -n`; its partition sign-off
  ran on run record 29 (the command of `make signoff-carrier`, with
  `--record`), and the whole target has not run to its end.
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
  on the final top of run record 25, and fails on a pin moved to the wrong
  edge and on a wire moved above M7 (run records 24 and 25).
- CI (`make ci`) from a fresh clone with an empty HOME passes at 6111608
  in 50 minutes on 4 cores of a machine shared with the partition's
  detailed route (47 minutes at f67af6b); the later commits change only
  this README, run record 29, `runs/signoff.csv` and the pending list.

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
  27.75 mW (sign-off's workload, run records 26 and 27), which moves the
  top's power ratios, whose idle margin was under 0.01 points; the ratios
  have not been measured on this partition.
- `make signoff` has not run to its end from an empty build folder on the
  flow of 6111608, so neither has the top's flow with the new delay-buffer
  pin choice and the last passes that list their misses. Where a last pass
  misses a target, the flow now goes on, and the miss shows in sign-off's
  verdict and in `build/LEVEL/reports/misses/`, not as a stopped build.
  The probe of the pin choice on the top did not reach the wake registers.
  The detailed route of the partition repeats neither across builds nor,
  so, its layout (run records 28 and 29), though the thread count is pinned.
- The top has not been laid out to the end on the partitions of run
  records 28 and 29, so it has no final database, whole sign-off run,
  floorplan and scan check on a final top, flat timing, power ratios, bump
  file, scan shift, launch-on-capture or netlist bench on this design. Its
  build on run record 29's views ended its ECO at setup -8.1 ps at SS (an
  estimate, a listed miss) and was in its clock stages when this README
  was last changed (run record 29).
  On the views of run
  record 26 it ran to the end and passed the 14 timing and layout checks
  that its sign-off run took (run record 27). Its flow carries the snapshot's stream taps
  through the channels like the TVALIDs, the BUFx2 balance chains and
  band-0 chain entries of 0d59f8c, a stage that moves the carrier gates'
  enable copies later on the routed top (their setup went from -65.1 ps to
  +35.2 ps, the gates' from +144.7 ps to +36.3 ps), and a clock stage that
  splits slow clock sinks in groups, buffers slow clock gates' outputs,
  delays early port registers in a second round and routes the slow stream
  crossings again at wide spacing (run records 24 and 25). That flow
  ran to the end once, on the layout of run record 24 with the partition
  views of ce2cde0, outside the build folder (run record 25).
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
  record 25). On the new layout this is still to be seen.
- The snapshot and tag registers add about 1,060 flops and their clock
  gates at the top, where idle power had under 0.01 points to spare on the
  old tree.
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
  record 27 inside the top's synthesized netlist of 131ffff, and
  fail on a copy of the partition's netlist whose acknowledge is tied high
  (run record 23).
- Power (met, listed for its margin): idle is 6.801 of 45.356 mW, 14.995%
  of full load against 15%, on the final pair of run record 22, so it has
  under 0.01 points to spare. The top's clock network takes 2.247 mW of it,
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
- Mutants that survive: at the top 28 of the new draw (proved equivalent
  by the project's proof, which sign-off does not read) and 90, 92, 99 and
  102 in control (listed misses); at the partition 11, 13, 15, 28 and 29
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
| `make signoff` | both levels to GDS, `signoff run` at each level (into `build/signoff/`; the partition's as soon as its own layout is done, whatever becomes of the top's) and the own checks on the final databases, one after the other, so under `make -k` a failed check also skips those chained after it; each has its own target. It ends by listing the targets that the flow's last passes left unmet (`build/LEVEL/reports/misses/`, `flow/misses.tcl`) and each level's `signoff run` exit status, and fails if a run failed |
| `make test-hold-buffers` | the ECO's delay-buffer pin choice behind a kept net, on the partition's global placement (`tests/flow/hold_buffers.tcl`), and the same test with the endpoint as the only choice, which must fail |
| `make check-floorplan-carrier`, `make check-floorplan-top` | the floorplan and scan targets on each level's placement (`scripts/check_floorplan.tcl`) |
| `signoff run signoff/NAME.toml` | sign-off of one level (`--only` for some checks, each with its own `--out`) |

`make ci` runs the model's checks, `signoff run --only lock,design,bench,mutants`
at the top and `--only lock,design,bench` at the partition, the bench again
with the sleep monitor (`scripts/run_bench.sh`), the partition's
flow through global placement with its floorplan check and the test of the
ECO's delay-buffer pin choice (`make test-hold-buffers`), and `signoff run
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
