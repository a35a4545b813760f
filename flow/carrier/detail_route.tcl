# ifc_carrier detailed route and fill

source flow/config.tcl
set ::env(SIGNOFF_MODE) merged
set ::clock_tree_built 1
load_stage_corners 9_global_route.odb

# Detailed route
# The router follows the guides that the global route saved with the stage.
if {![grt::have_routes]} {
  fail "9_global_route.odb holds no global route"
}
# The layers come from set_routing_layers, which load_stage_corners sets.
detailed_route \
  -output_drc [report_file route_drc.rpt] \
  -drc_report_iter_step 5 \
  -verbose 1
set summary [open [report_file detail_route_summary.txt] w]
puts $summary "detailed route: [detailed_route_num_drvs] violations"

# The routed database is kept before fill, so that a failure in fill
# does not cost the route.
save_stage 10_detail_route_unfilled.odb

# Fill
filler_placement $fill_cells
global_connect
close $summary

save_stage 10_detail_route.odb
