# fortepiano_ifc ECO on the clock ECO's database: flavour swaps, then hold
# buffers and their route

set eco_input 8_clock
set eco_output 8_clock_eco
set eco_views {SS partition/ifc_carrier_ss.lib FF partition/ifc_carrier_ff.lib}
# The snapshot's tap registers of carriers 1 and 2 sit behind their
# carrier's gate at the channel mouths, and after the ECO they read up to
# 63.9 ps after the clock's mean at SS, against sign-off's 47.05 ps. The
# clock stage moves only early registers, so this pass swaps the clock
# cells above the late ones to SLVT.
set eco_port_clock 1
# A missed target fails this pass, and make then runs the flavour pass
# (flow/top/clock_eco_flavour.tcl) on its routed database.
set eco_last_pass 0
source flow/top/clock_eco_slew.tcl
source flow/top/scan_enable_wires.tcl

# As in the top's ECO, the incremental route gives up after 20 iterations.
rename detailed_route detailed_route_to_end
proc detailed_route {args} {
  detailed_route_to_end -droute_end_iter 20 {*}$args
}
source flow/eco.tcl
