# fortepiano_ifc ECO, every signal wire routed again
#
# Runs on the ECO's routed database when its incremental route leaves
# violations. On the guards' partition views the route of 39 hold buffers
# stalled at 180 violations in the strip along the partitions' east edges,
# 140 of them on four nets, from its 5th to its 64th iteration. Every signal
# wire but the clock's is then routed afresh and extracted, and
# flow/top/eco_rerouted.tcl mends its timing as a second ECO pass. Routing
# violations that this route leaves go to that pass's incremental route and
# are listed as a miss of this stage (flow/misses.tcl).

source flow/config.tcl
source flow/misses.tcl
set ::env(SIGNOFF_MODE) merged
set ::clock_tree_built 1

set view_dir $build_dir/partition
set_thread_count $threads
read_corner_libraries [dict create SS $view_dir/ifc_carrier_ss.lib FF $view_dir/ifc_carrier_ff.lib]
read_db $build_dir/8_eco_routed.odb
set_dont_use $repair_dont_use
read_constraints sdc/fortepiano_ifc.sdc
set_parasitic_model
set_global_routing_layer_adjustment M5-M7 0.15

set block [ord::get_db_block]
clear_misses 8_eco_rerouted
set summary [open [report_file eco_reroute_summary.txt] w]
proc note {line} {
  puts $::summary $line
  flush $::summary
  puts $line
}
proc stage_time {label} {
  puts "[clock format [clock seconds] -format %H:%M:%S -gmt 1] $label"
}
proc worst {delay corner} {
  set path_end [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  return [sta::time_sta_ui [$path_end slack]]
}
proc timing_line {label} {
  return [format "%s SS: setup WNS %.1f ps, hold WNS %.1f ps; FF: setup WNS %.1f ps, hold WNS %.1f ps" \
    $label [worst max SS] [worst min SS] [worst max FF] [worst min FF]]
}

# Parasitics of the stalled route
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/8_eco.spef
}
read_constraints sdc/fortepiano_ifc.sdc
note [timing_line "stalled route:"]

# New route
# The clock nets keep their wires. Routed afresh on the guards' partition
# views, 30 clock pins read up to 118 ps at TT against sign-off's 60 ps,
# since nothing after this stage resizes the tree. Every other signal wire
# is destroyed inside an incremental global route, which routes them again
# around the clock wires.
stage_time "global route"
global_route -start_incremental
set destroyed 0
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
if {$clock_nets < 1000} {
  fail "route: found only $clock_nets clock nets"
}
note "route: wires of $destroyed signal nets destroyed, $clock_nets clock nets kept"
global_route -end_incremental

stage_time "detailed route"
set_thread_count 8
detailed_route -output_drc [report_file eco_reroute_drc.rpt] -drc_report_iter_step 5 -verbose 1
set violations [detailed_route_num_drvs]
note "detailed route: $violations violations"
global_connect

# The database is written ahead of extraction, which drops the router's
# patches from it.
save_stage 8_eco_rerouted.odb

stage_time "extraction"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/8_eco_rerouted.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/8_eco_rerouted.spef
}
read_constraints sdc/fortepiano_ifc.sdc
note [timing_line "after the new route, extracted:"]

close $summary
if {$violations > 0} {
  leave_miss 8_eco_rerouted "ECO route: $violations routing violations"
}
