Runs
====

Every run that decided something, with the stage it reached. Slack is setup
at SS in ``func`` in ps, with ideal clocks before the tree and propagated
after it. Hold is at SS unless the stage names FF. Area is standard-cell area
after synthesis, except in the rows of the routed partition, which give the
routed area. Overflow and DRC are blank where the run did not route.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Commit
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`01_first_partition_netlist`
     - ifc_carrier
     - 04e1a66
     - global placement
     - -3,254
     -
     -
     -
     -
     - 20,250
   * - :doc:`02_first_placements`
     - ifc_carrier
     - 7438f27
     - global placement
     - -1,603
     - -2,048,097
     -
     -
     -
     - 14,310
   * - :doc:`02_first_placements`
     - fortepiano_ifc
     - 7438f27
     - detailed placement
     - -33.3
     - -109.8
     - 29.1
     - 0
     -
     - 2,913
   * - CI run
     - ifc_carrier
     - 302e41a
     - global placement
     - -890.3
     - -1,371,892
     -
     -
     -
     - 13,600
   * - :doc:`03_lvt_and_unit_stages`
     - ifc_carrier
     - 302e41a
     - detailed placement (LVT)
     - -86.1
     - -6,038
     -
     - 0
     -
     - 11,745
   * - :doc:`03_lvt_and_unit_stages`
     - ifc_carrier
     - 3666262
     - detailed placement (LVT)
     - +13.7
     - 0
     -
     - 0
     -
     - 11,439
   * - :doc:`04_first_clock_tree`
     - ifc_carrier
     - b56165c
     - clock tree, setup and hold repair
     - +3.2
     - 0
     - -107.7
     -
     -
     - 11,439
   * - :doc:`04_first_clock_tree`
     - ifc_carrier
     - 969eb34
     - clock tree, chains grouped by gate
     - +0.1
     - 0
     - +7.5
     -
     -
     - 11,439
   * - :doc:`04_first_clock_tree`
     - ifc_carrier
     - b56165c
     - global route (before its repair)
     - -73.6
     -
     - -124.9
     - 0
     -
     - 11,439
   * - :doc:`04_first_clock_tree`
     - ifc_carrier
     - bc87109
     - global route, repair, second route
     - -95.8
     - -2,219
     - -24.9
     - 0
     -
     - 11,439
   * - :doc:`05_top_on_real_outline`
     - fortepiano_ifc
     - 4d8099c
     - detailed placement
     - -115.7
     - -585
     - +19.4
     - not converged
     -
     - 2,530
   * - :doc:`04_first_clock_tree`
     - ifc_carrier
     - fa04900
     - detailed route, first pass
     -
     -
     -
     -
     - 30,221
     - 11,439
   * - :doc:`06_top_closure`
     - fortepiano_ifc
     - 0bf9b31
     - detailed placement
     - -1.9
     - -1.9
     - +14.2
     - 0
     -
     - 2,859
   * - :doc:`06_top_closure`
     - fortepiano_ifc
     - 226bd33
     - clock trees, setup and hold repair
     - -837.6
     - -10,376
     - -360.5
     -
     -
     - 2,859
   * - :doc:`07_partition_route`
     - ifc_carrier
     - 05285a8
     - clock tree, 25 ps setup margin, port registers balanced
     - +23.9
     - 0
     - +7.5
     -
     -
     - 11,439
   * - :doc:`07_partition_route`
     - ifc_carrier
     - 05285a8
     - global route, two incremental repair rounds
     - 0.0
     - 0.0
     - +9.5
     - 0
     -
     - 11,439
   * - :doc:`07_partition_route`
     - ifc_carrier
     - 05285a8
     - detailed route, four passes (database lost in fill)
     -
     -
     -
     -
     - 0
     - 11,439
   * - :doc:`07_partition_route`
     - ifc_carrier
     - 3666262 RTL
     - detailed placement, plain gates (``ADDER_MAP=0``)
     - -97.5
     - -6,909
     -
     - 0
     -
     -
   * - :doc:`08_top_tree`
     - fortepiano_ifc
     - bbbc413
     - clock tree on early partition views, registers balanced, chains by clock net
     - -118.8
     - -2,744
     - -36.2
     -
     -
     -
   * - :doc:`08_top_tree`
     - fortepiano_ifc
     - bbbc413
     - global route, one repair round
     - -277.9
     - -4,219
     - -64.7
     - 0
     -
     -
   * - :doc:`08_top_tree`
     - fortepiano_ifc
     - 035fbdd
     - clock tree, wake taps in the strip
     - -134.3
     - -2,964
     - -21.8
     -
     -
     -
   * - :doc:`09_partition_signoff`
     - ifc_carrier
     - 1bdf509
     - detailed route, before the ECO (flow's extraction)
     - -11.2
     - -19.9
     - +1.1
     - 0
     - 0
     - 13,677
   * - :doc:`09_partition_signoff`
     - ifc_carrier
     - 1075cf1
     - GDS, whole sign-off run (setup SS, hold FF)
     - +8.8
     - 0
     - +5.2
     - 0
     - 0
     - 13,677
   * - :doc:`09_partition_signoff`
     - fortepiano_ifc
     - 1075cf1
     - clock tree on the routed partition's views
     - -157.9
     - -3,576
     - -3.0
     -
     -
     -
   * - :doc:`10_partition_mutants`
     - ifc_carrier
     - 860b716
     - mutant check on the RTL, 26 of 30 and 16 of 20 caught
     -
     -
     -
     -
     -
     -
   * - :doc:`11_partition_clocks`
     - ifc_carrier
     - 9814a4c
     - clock tree (placement estimate)
     - +8.2
     - 0
     - +7.8 (FF)
     -
     -
     -
   * - :doc:`11_partition_clocks`
     - ifc_carrier
     - 9814a4c
     - global route
     - -3.3
     - -3.3
     - +10.0 (FF)
     - 0
     -
     -
   * - :doc:`11_partition_clocks`
     - ifc_carrier
     - 9814a4c
     - GDS, whole sign-off run (setup SS, hold FF)
     - +6.3
     - 0
     - +5.3
     - 0
     - 0
     - 13,633
   * - :doc:`10_rtl_check`
     - ifc_carrier
     - aa07fc6
     - synthesis, ideal wires; register comparison fails, 427 of 13,576
     - +98.7
     - 0
     -
     -
     -
     - 11,412
   * - :doc:`10_rtl_check`
     - ifc_carrier
     - b377f1a
     - synthesis, ideal wires; register comparison fails, 36 of 13,661
     - +82.4
     - 0
     -
     -
     -
     - 11,452
   * - :doc:`10_rtl_check`
     - ifc_carrier
     - bdfab6c
     - synthesis, ideal wires; register comparison passes, 13,645 of 13,650 proved
     - +46.6
     - 0
     -
     -
     -
     - 11,433
   * - :doc:`10_top_route`
     - fortepiano_ifc
     - ce0596f
     - clock tree, chains in bands by y, latches on the copies' tap
     - -109.8
     - -445.0
     - -2.8
     -
     -
     -
   * - :doc:`10_top_route`
     - fortepiano_ifc
     - 7cc6c6b
     - global route, resistance-aware, one repair round
     - -69.6
     - -407.4
     - +1.4
     - 0
     -
     -
   * - :doc:`10_top_route`
     - fortepiano_ifc
     - d8f0408
     - final views after the flavour ECO (flow's extraction)
     - -93.7
     - -837.3
     - -16.2
     - 0
     - 1
     -
   * - :doc:`12_top_rtl`
     - fortepiano_ifc
     - 5f05e07
     - scan chains on early partition views; structure, equiv and rtl pass
     -
     -
     -
     -
     -
     - 2,532
   * - :doc:`13_partition_rebuild`
     - ifc_carrier
     - 6538b76
     - global route, two repair rounds
     - -7.9
     - -9.7
     - +9.8 (FF)
     - 0
     -
     -
   * - :doc:`13_partition_rebuild`
     - ifc_carrier
     - 6538b76
     - GDS, whole sign-off run (setup SS, hold FF); only the cell count open
     - +13.3
     - 0
     - +5.2
     - 0
     - 0
     - 13,622
   * - :doc:`12_top_fixes`
     - fortepiano_ifc
     - a3517e6
     - global route on development views, one repair round
     - -69.9
     - -1,234.1
     - -7.6
     - 0
     -
     -
   * - :doc:`14_top_on_new_views`
     - fortepiano_ifc
     - 16cc083
     - global route, one repair round
     - -27.6
     - -188.5
     - -2.3
     - 0
     -
     -
   * - :doc:`14_top_on_new_views`
     - fortepiano_ifc
     - 16cc083
     - GDS, whole sign-off run (setup SS, hold SS)
     - -51.7
     - -309.9
     - -31.8
     - 0
     - 2
     - 4,043
   * - :doc:`15_bump_pads`
     - fortepiano_ifc
     - 5f0d3c0
     - final views and GDS from the ECO of 16cc083, meshed bump pads (no M9 marker on six pads)
     - -52.5
     - -314.2
     - -31.8
     -
     -
     -
   * - :doc:`15_top_eco`
     - fortepiano_ifc
     - 73ca9d9
     - GDS after the ECO on the routed top, sign-off timing, clocks and routing
     - -32.6
     - -245.6
     - -13.0
     - 0
     - 2
     -
   * - :doc:`16_partition_adders`
     - ifc_carrier
     - 6f30a9b
     - detailed placement, full-adder polarity and the kit's half adder
     - -6.0
     - -69.1
     -
     - 0
     -
     - 10,980
   * - :doc:`16_partition_adders`
     - ifc_carrier
     - 6f30a9b
     - GDS, whole sign-off run (setup SS, hold FF)
     - +5.1
     - 0
     - -2.4
     - 0
     - 0
     - 13,257
   * - :doc:`17_top_on_adder_views`
     - fortepiano_ifc
     - 3ef415b
     - GDS, sign-off timing, clocks, routing and drop (setup SS, hold SS)
     - -63.0
     - -422.6
     - -34.0
     - 0
     - 3
     - 2,517
   * - :doc:`18_handoff_views`
     - fortepiano_ifc
     - 3ef415b
     - hand-off views, timed on the partition's Liberty and flat
     - -63.0
     - -445.8
     - -34.0 (flat -77.3)
     -
     -
     -
   * - :doc:`18_top_clock`
     - fortepiano_ifc
     - f32c3a7 (not merged)
     - clock tree, balance below the gates (global route overflowed)
     - -215.7
     - -1,554.0
     - -40.2
     - 2,238
     -
     - 2,483
   * - :doc:`18_rank_rule`
     - ifc_carrier
     - 51286f1
     - synthesis, ideal wires, before repair; size passes, 77,370 of 78,000
     - -286.7
     -
     -
     -
     -
     - 11,083
   * - :doc:`18_synthesis`
     - ifc_carrier
     - 1b1ddf2
     - synthesis only, the same netlist in every folder (77,600 logic cells)
     -
     -
     -
     -
     -
     - 11,088
   * - :doc:`18_eco_stage`
     - ifc_carrier
     - bf25ca5
     - ECO on the route of 6f30a9b, in its session before the detailed route, which was stopped at 20 GB (setup SS, hold FF)
     - +9.3
     - 0
     - +7.5
     -
     -
     -
   * - :doc:`18_eco_stage`
     - fortepiano_ifc
     - bf25ca5
     - ECO on the route of 3ef415b, routed and extracted in its session, failed on its targets (setup SS, hold SS)
     - -44.7
     - -681.1
     - +4.4
     -
     - 2
     -
   * - :doc:`18_partition_outline`
     - ifc_carrier
     - 64d628f
     - detailed route at the 53% outline, die 34,654 um2, extracted (setup SS, hold SS)
     - -0.3
     - -0.3
     - -28.9
     - 0
     - 0
     -
   * - :doc:`18_rank_rule`
     - ifc_carrier
     - 0293541
     - synthesis with the noise test, ideal wires, before repair; size passes, 77,796 of 78,000
     - -215.7
     - -10,369
     -
     -
     -
     - 11,202
   * - :doc:`18_launch_on_capture`
     - ifc_carrier
     - 6f30a9b
     - final netlist, one launch-on-capture pattern, zero-delay and SS delays
     -
     -
     -
     -
     -
     -
   * - :doc:`18_launch_on_capture`
     - fortepiano_ifc
     - 3ef415b
     - final netlist, one launch-on-capture pattern, zero-delay only
     -
     -
     -
     -
     -
     -
   * - :doc:`bench_mutant_survivors`
     - ifc_carrier
     - ead2921
     - mutant check on the RTL of the new scorer, 24 of 30 and 16 of 20 caught
     -
     -
     -
     -
     -
     -
   * - :doc:`19_top_on_early_noise_views`
     - fortepiano_ifc
     - c37ead9
     - global route on early views of the noise-test partition, the flow before the changes (setup SS, hold FF)
     - -112.3
     - -792.6
     - -13.5
     - 0
     -
     - 2,503
   * - :doc:`19_top_on_early_noise_views`
     - fortepiano_ifc
     - 86ce53a
     - global route on the same views, wake taps in the strip, crossings on M6, hold margins (setup SS, hold FF)
     - -117.6
     - -752.7
     - -24.4
     - 0
     -
     - 2,503
   * - :doc:`19_partition_noise_test`
     - ifc_carrier
     - fa5d894
     - global route (hold FF)
     - 0.0
     - 0.0
     - +10.0
     - 0
     -
     -
   * - :doc:`19_partition_noise_test`
     - ifc_carrier
     - fa5d894
     - final views after the flavour-only ECO, sign-off's slack and electrical pass (hold FF)
     - +2.6
     - 0.0
     - +4.9
     - 0
     - 0
     - 13,480
   * - :doc:`19_stream_budgets`
     - fortepiano_ifc
     - eb967d1
     - timing of the detailed route on the final partition views, one corner a session (setup SS, hold FF)
     - -135.3
     -
     - -31.9
     -
     -
     -
   * - :doc:`19_stream_budgets`
     - ifc_carrier
     - fa5d894
     - timing of the final database with 460 ps on the stream inputs (setup SS, hold FF)
     - -64.8
     - -268.0
     - +4.9
     -
     -
     -
   * - :doc:`19_sleep_acknowledge`
     - ifc_carrier
     - 718e674
     - synthesis with the two-register sleep acknowledge, ideal wires, 460 ps
       on the stream inputs, before repair (setup SS); the TVALIDs hold
       +381.7 ps into ``pwr_sleep_ack`` (+305.0 before); size passes,
       77,729 of 78,000
     - -216.1
     - -10,369
     -
     -
     -
     - 11,186
   * - :doc:`bench_mutant_survivors`
     - ifc_carrier
     - b02f8c8
     - mutant check on the RTL of the new scorer with ``noise_tie``, 25 of 30
       and 16 of 20 caught
     -
     -
     -
     -
     -
     -
   * - :doc:`19_top_on_noise_partition`
     - fortepiano_ifc
     - dc7e4d3
     - ECO routed and extracted on the final partition views, failed its targets (hold FF)
     - -137.4
     - -14,781
     - -12.3
     - 0
     - 1
     -
   * - :doc:`19_top_tree_target`
     - fortepiano_ifc
     - f8ebcf4
     - global route with the tree built to the partitions' register mean (hold FF)
     - -19.1
     - -119.3
     - -8.2
     - 0
     -
     -
   * - :doc:`20_top_lookup_and_edge`
     - fortepiano_ifc
     - bb780b9
     - detailed route of the ECO'd top's global route with M7 blocked along the partitions' side edges, one net rerouted
     -
     -
     -
     -
     - 0
     -
   * - :doc:`20_top_lookup_and_edge`
     - fortepiano_ifc
     - db2828d
     - global route on the final noise-test views with the lookup budgets from the mean, the edge band and the request registers held at the pins, placed again (hold FF)
     - -22.3
     - -170.4
     - +2.7
     - 0
     -
     -
   * - :doc:`19_sleep_handshake_bench`
     - fortepiano_ifc, ifc_carrier
     - d63fcaf
     - bench check on the RTL, sleep run with TVALID at each edge around the
       handshake, twelve runs pass at both levels
     -
     -
     -
     -
     -
     -
   * - :doc:`18_rank_rule`
     - ifc_carrier
     - 5b89093
     - synthesis with the guards, ideal wires, before repair; size passes, 77,896 of 78,000
     - -255.4
     - -11,460
     -
     -
     -
     - 11,210
   * - :doc:`19_guard_review`
     - ifc_carrier
     - 33fd828
     - synthesis with the guards' limit against tr G, ideal wires, before repair; size passes, 77,945 of 78,000
     - -215.0
     - -10,806
     -
     -
     -
     - 11,199
   * - :doc:`20_sleep_monitor_and_mutants`
     - fortepiano_ifc, ifc_carrier
     - b18938a
     - bench on the RTL with the sleep monitor at the partition's ports,
       twelve runs pass and four hand-made RTL faults fail; partition mutant
       draw unchanged at 25 of 30 and 16 of 20, top draw 28 of 30 on
       06dc167 and 29 of 30 with the case ``tiny_cross``, 16 of 20
     -
     -
     -
     -
     -
     -
   * - :doc:`20_partition_guards`
     - ifc_carrier
     - 700e9df
     - global route (hold FF)
     - +0.1
     - 0.0
     - +10.0
     - 0
     -
     -
   * - :doc:`20_partition_guards`
     - ifc_carrier
     - 700e9df
     - final views after the flavour-only ECO, whole sign-off run open on the mutant draw alone (hold FF)
     - +5.1
     - 0.0
     - +5.6
     - 0
     - 0
     - 13,465
   * - :doc:`20_top_on_guards_partition`
     - fortepiano_ifc
     - 43c9a7f
     - global route on the guards' partition views, one repair round (hold FF)
     - -17.9
     - -131.4
     - +4.1
     - 0
     -
     -
   * - :doc:`20_top_on_guards_partition`
     - fortepiano_ifc
     - 43c9a7f
     - ECO routed and extracted, incremental route stalled, failed its targets (hold FF)
     - -0.2
     - -0.2
     - +2.0
     - 0
     - 180
     -
   * - :doc:`20_top_on_guards_partition`
     - fortepiano_ifc
     - 5ee8365
     - final views after the fresh route and the second ECO pass, sign-off's slack, electrical, routing and lvs pass (hold FF)
     - 0.0
     - 0.0
     - +6.3
     - 0
     - 0
     -
   * - :doc:`20_power_ratios`
     - fortepiano_ifc, ifc_carrier
     - 5ee8365
     - power ratios on the final pair, idle 14.9% and one carrier 36.2% of full load, met
     -
     -
     -
     -
     -
     -
   * - :doc:`21_top_grid_and_clock_pins`
     - fortepiano_ifc
     - 14ea28c
     - global route after the clock drivers (12 resized), no overflow (hold FF)
     - -13.9
     - -97.3
     - +1.2
     - 0
     -
     -
   * - :doc:`21_top_grid_and_clock_pins`
     - fortepiano_ifc
     - 14ea28c
     - ECO, incremental route stalled, then every signal wire but the clock's routed afresh
     - -6.3
     -
     - +3.1
     - 0
     - 0
     -
   * - :doc:`21_top_grid_and_clock_pins`
     - fortepiano_ifc
     - 14ea28c
     - final views after the second ECO pass; sign-off passes 26 checks, drop 1.263% and 1.417% at the bumps, open on clocks and levels
     - 0.0
     - 0.0
     - +3.1
     - 0
     - 0
     -
   * - :doc:`22_top_slew_margin`
     - fortepiano_ifc
     - 55ef61f
     - final views after the post-ECO clock stages; whole sign-off run passes 27 checks, open on electrical (one pin at 0.32 ns against 0.32 ns) and levels
     - 0.0
     - 0.0
     - +6.2
     - 0
     - 0
     -
   * - :doc:`22_top_slew_margin`
     - fortepiano_ifc
     - 41a4348
     - final views after the clock stages' passes held at 310 ps of slew; whole sign-off run passes 28 checks once the stale electrical row is gone, SIGNOFF OPEN on levels alone
     - 0.0
     - 0.0
     - +6.2
     - 0
     - 0
     -
   * - :doc:`22_top_slew_margin`
     - fortepiano_ifc
     - 41a4348 + BUFx2 balance chains (not merged)
     - ECO second pass after the fresh route; one merged-mode shift path from a lockup latch misses, stage fails
     - -17.9
     - -17.9
     - +10.7
     - 0
     - 0
     -
   * - :doc:`23_netlist_bench_and_view_timing`
     - fortepiano_ifc
     - 41a4348 + BUFx2 chains and chains entering through a band-0 flop, first build (not merged)
     - ECO first pass routed and extracted; a BUFx2 chain buffer loaded by the leaf cuts clocks lu_ready 160 ps late; build stopped
     - -22.0
     - -48.2
     - +8.4
     - 0
     - 0
     -
   * - :doc:`23_netlist_bench_and_view_timing`
     - fortepiano_ifc
     - 0d59f8c (not merged, reverted by 9bbbe53)
     - final views after the clock stages; whole sign-off run fails clocks (77.8 ps at TT on 9 of 4,122 pins)
     - 0.0
     - 0.0
     - +6.6
     - 0
     - 0
     -
   * - :doc:`24_discard_and_slot_configuration`
     - ifc_carrier
     - ce2cde0 (the partition's RTL at 025e40a)
     - final views; whole sign-off run open on mutants alone (25 of 30)
     - +0.4
     - 0.0
     - +17.5 (+5.2 at FF)
     - 0
     - 0
     - 13,431
   * - :doc:`24_discard_and_slot_configuration`
     - fortepiano_ifc
     - 807f2e8 and later
     - placement on the new partition's views (setup at SS with ideal clocks); the tree stage stopped on ODB-0372 before its repair skipped pin swaps
     - +27.7
     - 0.0
     - +18.8
     -
     -
     -
   * - :doc:`24_discard_and_slot_configuration`
     - fortepiano_ifc
     - 1c04f70
     - global route on the new partition's views, no overflow, one clock pin at 69.4 ps of slew at SS
     - -11.5
     - -29.7
     - +8.7
     - 0
     -
     -
   * - :doc:`24_discard_and_slot_configuration`
     - fortepiano_ifc
     - 1c04f70
     - detailed route, extracted, then the ECO's first pass (not finished); worst a carrier gate's enable copy
     - -51.4
     - -146.4
     - +6.4 (+6.0 at FF)
     - 0
     - 0
     -
   * - :doc:`26_late_channel_bursts`
     - ifc_carrier
     - 6029059 (the partition's RTL at 51ecf05)
     - final views after the ECO's port-clock take-back; whole sign-off run fails size (78,239 of 78,000 cells) and port skew (47.8 ps), mutants open
     - +3.4
     - 0.0
     - +22.8 (+7.8 at FF)
     - 0
     - 0
     - 13,513
   * - :doc:`27_half_adders_and_adder_buffers`
     - ifc_carrier
     - f685d22 (half adders on inverted inputs; RTL of 51ecf05)
     - global route without adder buffers, stopped before detailed routing
     - -38.8
     - -61.7
     - +15.9 (+9.4 at FF)
     - 0
     -
     -
   * - :doc:`27_half_adders_and_adder_buffers`
     - ifc_carrier
     - 131ffff (adder buffers at global route)
     - final views; whole sign-off run SIGNOFF OPEN on the mutant draw alone (75,144 logic cells, port skew 27.0 ps)
     - +7.9
     - 0.0
     - +25.0 (+7.0 at FF)
     - 0
     - 0
     - 13,591
   * - :doc:`28_both_levels_rebuilt`
     - ifc_carrier
     - fae425a (131ffff's flow and 51ecf05's RTL, rebuilt from an empty build folder)
     - final views; whole sign-off run SIGNOFF OPEN on the mutant draw alone (port skew 26.5 ps)
     - +6.3
     - 0.0
     - +25.0 (+7.0 at FF)
     - 0
     - 0
     - 13,591
   * - :doc:`28_both_levels_rebuilt`
     - fortepiano_ifc
     - fae425a (views of the partition of run record 28)
     - ECO first pass, routed clean; the whole-top route and second pass, clock stages and final views had not run
     - -13.0
     - -15.1
     - +4.1 (+1.4 at FF)
     - 0
     - 0
     -
   * - :doc:`29_eco_kept_nets_and_signoff_by_level`
     - ifc_carrier
     - 6111608 (51ecf05's RTL, rebuilt from an empty build folder)
     - final views; whole sign-off run SIGNOFF OPEN on the mutant draw alone (port skew 25.6 ps)
     - +6.3
     - 0.0
     - +24.8 (+6.3 at FF)
     - 0
     - 0
     - 13,591
   * - :doc:`29_eco_kept_nets_and_signoff_by_level`
     - fortepiano_ifc
     - 6111608 (views of the partition of run record 29)
     - ECO second pass on the whole-top route, routed clean, setup miss listed; clock stages and final views had not ended
     - -8.1
     - -12.9
     - +6.5 (+5.7 at FF)
     - 0
     - 0
     -
   * - :doc:`30_top_final_and_signoff_chain`
     - ifc_carrier
     - 1df76d8 (the layout of run record 29, signed off again by make signoff)
     - final views; whole sign-off run SIGNOFF OPEN on the mutant draw alone (port skew 25.6 ps)
     - +6.3
     - 0.0
     - +24.8 (+6.3 at FF)
     - 0
     - 0
     - 13,591
   * - :doc:`30_top_final_and_signoff_chain`
     - fortepiano_ifc
     - 1df76d8 (flow of 6111608, views of the partition of run record 29)
     - clock stages, final views and GDS; whole sign-off run fails slack on one scan-input endpoint, levels open; flat timing -23.6 ps; idle power 15.4%
     - -2.5
     - -2.5
     - +6.5 (+4.9 at FF)
     - 0
     - 0
     -
