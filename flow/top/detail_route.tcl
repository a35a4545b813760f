# fortepiano_ifc detailed route and fill

source flow/config.tcl
set ::env(SIGNOFF_MODE) merged
set ::clock_tree_built 1

set view_dir $build_dir/partition
set_thread_count $threads
read_corner_libraries [dict create SS $view_dir/ifc_carrier_ss.lib FF $view_dir/ifc_carrier_ff.lib]
read_db $build_dir/6_global_route.odb
set_dont_use $repair_dont_use
read_constraints sdc/fortepiano_ifc.sdc
set_parasitic_model

# Detailed route
# The router follows the guides saved with the global route, on the layers
# that set_routing_layers gives (M2 to M7).
if {![grt::have_routes]} {
  fail "6_global_route.odb holds no global route"
}
detailed_route \
  -output_drc [report_file route_drc.rpt] \
  -drc_report_iter_step 5 \
  -verbose 1
set summary [open [report_file detail_route_summary.txt] w]
puts $summary "detailed route: [detailed_route_num_drvs] violations"
close $summary

# The routed database is kept before fill, so that a failure in fill
# does not cost the route.
save_stage 7_detail_route_unfilled.odb

# Fill
filler_placement $fill_cells
global_connect

save_stage 7_detail_route.odb
