# ifc_carrier global route, with setup and hold repair on its parasitics

source flow/config.tcl
set ::env(SIGNOFF_MODE) merged
set ::clock_tree_built 1
load_stage_corners 8_cts.odb

set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# Global route
# The congestion report is kept for the DRC viewer. Repair runs on the
# global-route parasitics, and the moved cells are rerouted incrementally.
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file [report_file route_congestion.rpt]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Adder outputs
# The kit's HAxp5 and FAx1 time SN from their own CON output, so the resizer
# takes SN for a load of the CON net and stops with ODB-1200 when it buffers
# that net for hold. Those nets keep their wiring during hold repair, and the
# hold buffers go on the nets before or after them. The mark is taken off
# again at once, since setup repair stops with ODB-0372 on a marked net.
set adder_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^(HAxp5|FAx1)_} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CON] getNet]
  if {$net ne "NULL"} {
    lappend adder_nets [$net getName]
  }
}
unset_dont_touch [get_nets $adder_nets]

# Repair
# Incremental global routing stopped with GRT-0228 (an edge usage of 65535
# at one gcell) in the middle of setup repair, so repair works on the first
# route's parasitics, and the legalized result is routed afresh.
repair_design
repair_timing -setup -repair_tns 100 -max_utilization 72
set_dont_touch [get_nets $adder_nets]
repair_timing -hold -hold_margin 10 -max_utilization 74
unset_dont_touch [get_nets $adder_nets]
detailed_placement
grt::clear_route_guides
global_route -congestion_iterations 30 -congestion_report_file [report_file route_congestion_repair.rpt]
estimate_parasitics -global_routing

set summary [open [report_file route_summary.txt] w]
foreach corner {SS FF} {
  puts $summary [format "global route %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] \
    [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
close $summary
save_stage 9_global_route.odb

