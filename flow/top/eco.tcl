# fortepiano_ifc post-route ECO, on the partition views

set eco_input 7_copy_clock
set eco_output 8_eco
set eco_views {SS partition/ifc_carrier_ss.lib FF partition/ifc_carrier_ff.lib}
set eco_port_clock 0
# A missed target fails this pass, and make then routes the whole top again
# (flow/top/eco_reroute.tcl) for a second pass (flow/top/eco_rerouted.tcl).
set eco_last_pass 0

# The incremental route gives up after 20 iterations here. A route that still
# has violations by then fails the stage, and flow/top/eco_reroute.tcl routes
# the whole design again.
rename detailed_route detailed_route_to_end
proc detailed_route {args} {
  detailed_route_to_end -droute_end_iter 20 {*}$args
}
source flow/eco.tcl
