# fortepiano_ifc post-route ECO, on the partition views

set eco_input 7_detail_route
set eco_output 8_eco
set eco_views {SS partition/ifc_carrier_ss.lib FF partition/ifc_carrier_ff.lib}
set eco_port_clock 0

# The incremental route gives up after 20 iterations here, since a route that
# still has violations by then is routed again from its guides below.
rename detailed_route detailed_route_to_end
proc detailed_route {args} {
  detailed_route_to_end -droute_end_iter 20 {*}$args
}
source flow/eco.tcl

# Route again from the guides
# On the guards' partition views the incremental route of 39 hold buffers
# stalled at 180 violations in the strip along the partitions' east edges,
# 140 of them on four nets, unchanged from the 5th to the 64th iteration. The
# flavour fixes first run again on that route's parasitics, so that the new
# route starts with setup margin, and then every signal wire is destroyed and
# the router starts afresh from the incremental route's guides.
if {$violations > 0} {
  read_constraints sdc/$level.sdc
  mend_ends max $setup_target $setup_repair_margin $faster setup
  mend_ends min $hold_target $hold_repair_margin $slower hold
  note [timing_line "flavour fixes on the stalled route:"]

  stage_time "detailed route from the guides"
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  note "route: wires of all $destroyed signal nets destroyed"
  set_thread_count 8
  detailed_route_to_end -output_drc [report_file eco_reroute_drc.rpt] -drc_report_iter_step 5 -verbose 1
  set violations [detailed_route_num_drvs]
  note "detailed route from the guides: $violations violations"
  global_connect
  save_stage ${eco_output}_routed.odb

  stage_time "extraction"
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/$eco_output.spef
  read_parasitics $build_dir/$eco_output.spef
  read_constraints sdc/$level.sdc
  note [timing_line "after the route from the guides, extracted:"]
}
