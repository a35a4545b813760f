# fortepiano_ifc final views: database, DEF, netlist, parasitics and timing report

source flow/config.tcl
set ::clock_tree_built 1

set view_dir $build_dir/partition
set_thread_count $threads
read_corner_libraries [dict create SS $view_dir/ifc_carrier_ss.lib FF $view_dir/ifc_carrier_ff.lib]
read_db $build_dir/8_clock_eco.odb
set_dont_use $repair_dont_use
read_constraints sdc/fortepiano_ifc.sdc
set_parasitic_model

# Bump pads
source flow/top/bump_pads.tcl

# Supply pins of dont_touch cells
# global_connect passes over cells marked dont_touch, so the stream crossing
# buffers, which are marked as they are placed, kept their VDD and VSS pins
# on no net from placement on. Their rails already touch the rows', so only
# the nets are joined here, with dont_touch lifted for the moment.
set supply_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isDoNotTouch]} continue
  foreach {pin net} {VDD VDD VSS VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} continue
    $inst setDoNotTouch 0
    $iterm connect [[ord::get_db_block] findNet $net]
    $inst setDoNotTouch 1
    incr supply_pins
  }
}
puts "supply pins of dont_touch cells joined: $supply_pins"

# Views
# They are written ahead of extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_sdc -no_timestamp $build_dir/final.sdc

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/final.spef
}
# The port budgets count from the mean clock arrival, which the SDC measures
# as it is read, so it is read again on the extracted wires.
read_constraints sdc/fortepiano_ifc.sdc

# Timing
set summary [open [report_file final_summary.txt] w]
foreach corner {SS FF} {
  puts $summary [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] \
    [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
close $summary
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  -corner SS > [report_file final_setup.rpt]
report_checks -path_delay min -group_path_count 5 -digits 1 -corner FF > [report_file final_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > [report_file final_electrical.rpt]
