# fortepiano_ifc placement, timed at SS in func mode

source flow/config.tcl

set abstract_dir build/ifc_carrier/abstract
if {[info exists ::env(PARTITION_ABSTRACT)]} {
  set abstract_dir $::env(PARTITION_ABSTRACT)
}

set_thread_count $threads
read_kit_libraries SS
read_liberty $abstract_dir/ifc_carrier_ss.lib
read_db $build_dir/2_pdn.odb
set_dont_use $repair_dont_use
set ::env(SIGNOFF_MODE) func
read_constraints sdc/fortepiano_ifc.sdc
set_parasitic_model

# Tie cells
# Synthesis leaves one tie cell of each kind for the whole netlist, so every
# load gets its own tie, which the placer then puts beside it. This comes
# ahead of remove_buffers, which would otherwise leave a tie on a port.
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

# Port buffers
# Synthesis buffers go first, so that the placer sees the real fanout. Every
# port that switches gets a buffer beside its pin. buffer_ports skips scan_en
# because case analysis holds it, so that one is inserted by hand.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -buffer_cell $buffer_cell -net [get_nets [$scan_enable getName]] \
  -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# Global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_wns
report_tns

# Electrical and timing repair
# Case analysis hides scan_en's fanout from repair_design, so it is lifted
# while the net gets its buffer tree and set again for timing.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
repair_design
estimate_parasitics -placement

# Detailed placement
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage 3_place.odb

# Congestion estimate
# Global routing is only an estimate here and is not saved with the stage.
# Its congestion table is printed only with -verbose.
global_route -allow_congestion -verbose -congestion_report_file [report_file place_congestion.rpt]

# Reports
report_design_area
report_wns
report_tns
report_worst_slack -max
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > [report_file place_setup.rpt]
report_checks -path_delay min -group_path_count 5 -digits 1 > [report_file place_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file place_electrical.rpt]
set handle [open [report_file place_summary.txt] w]
puts $handle [format "setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $handle "instances [llength [[ord::get_db_block] getInsts]]"
close $handle
