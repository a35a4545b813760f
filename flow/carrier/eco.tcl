# ifc_carrier timing ECO on the routed database

source flow/config.tcl
set ::env(SIGNOFF_MODE) merged
set ::clock_tree_built 1
load_stage_corners 10_detail_route.odb

set block [ord::get_db_block]

# Extracted parasitics
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/10_detail_route.spef
}
set summary [open [report_file eco_summary.txt] w]
set met 1
foreach corner {SS FF} {
  set setup [sta::worst_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  puts $summary [format "before %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    $setup [sta::total_negative_slack -max -corner $corner] $hold]
  if {$setup < 0.0 || $hold < 0.0} {
    set met 0
  }
}
if {$met} {
  puts $summary "eco: timing met, no change"
  close $summary
  save_stage 11_eco.odb
  exit
}

# Placement before the edits
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Adder outputs
# As in the earlier stages, the CON nets of HAxp5 and FAx1 are marked during
# hold repair only (ODB-1200 otherwise).
set adder_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^(HAxp5|FAx1)_} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CON] getNet]
  if {$net ne "NULL"} {
    lappend adder_nets [$net getName]
  }
}

# Repair
remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100 -max_utilization 74
set_dont_touch [get_nets $adder_nets]
repair_timing -hold -hold_margin 5 -max_utilization 76
unset_dont_touch [get_nets $adder_nets]

# Legalization of the new and resized cells only
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets to route again
# Every net on a new, resized or moved cell loses its wiring, so that the
# router connects the new pins.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq \
      [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
puts "eco: [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc [report_file eco_drc.rpt] -verbose 1
puts $summary "eco: [dict size $touched] nets routed again, [detailed_route_num_drvs] violations"
close $summary

# Fill
filler_placement $fill_cells
global_connect

save_stage 11_eco.odb
