# ifc_carrier global route, with setup and hold repair on its parasitics

source flow/config.tcl
set ::env(SIGNOFF_MODE) merged
set ::clock_tree_built 1
load_stage_corners 8_cts.odb

set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# Layer adjustments
# With a flat 0.25 the first detailed-routing pass left 30,221 violations,
# 21,000 of them on M2 and M1 (pin access, end-of-line keep-out, shorts),
# while M5 carried 6% of its tracks and M6 15%. M2 and M3 now keep more of
# their tracks free for pin access, and the long wires move up. They are set
# here only, so that placement does not read them.
foreach {layer adjustment} {M2 0.55 M3 0.4 M4 0.25 M5 0.15 M6 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc stage_time {label} {
  puts "[clock format [clock seconds] -format %H:%M:%S] $label"
}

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

# Adder outputs on long wires
# The kit's full adder drives CON and SN at x1 strength, and SN is timed from
# CON, so a long wire on either slows both. The resizer does not buffer these
# nets: on the partition of f685d22, chains of four or five adders in the MAC
# stage ended 22 to 24 um from their loads with 160 to 250 ps of slew, and two
# rounds left setup at -38.8 ps. Each round therefore first puts a buffer at
# the adder on every adder output whose loads lie more than distance_limit um
# away and whose slack is under slack_limit ps; on that route 312 such buffers
# took setup to -5.0 ps before any other repair.
proc buffer_adder_outputs {round slack_limit distance_limit} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![regexp {^(HAxp5|FAx1)_} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    foreach pin_name {CON SN} {
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      set loads {}
      set distance 0
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        lappend loads $other
        lassign [[$other getInst] getLocation] load_x load_y
        set distance [expr {max($distance, abs($load_x - $x) + abs($load_y - $y))}]
      }
      if {![llength $loads] || $distance < $distance_limit * 1000} continue
      set slack [get_property [sta::find_pin [$inst getName]/$pin_name] slack_max]
      if {$slack > $slack_limit} continue
      lappend candidates [list $inst $net $loads]
    }
  }
  set index 0
  foreach entry $candidates {
    lassign $entry inst net loads
    incr index
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [sta::find_net [$net getName]] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name "adder_buffer_${round}_$index" -net_name "adder_net_${round}_$index"
  }
  return [llength $candidates]
}

# Repair rounds
# Each round repairs on the last route's parasitics, then legalizes between
# -start_incremental and -end_incremental, so that only the nets that moved
# are routed again. Routing afresh after repair detoured other nets, and three
# such rounds read -72.9, -25.3 and -41.6 ps. GRT-0228 (an edge usage of 65535)
# was met once with repair itself inside the incremental bracket, so repair
# stays outside it.
stage_time "global route"
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file [report_file route_congestion.rpt]
estimate_parasitics -global_routing
set setup [sta::worst_slack -max -corner SS]
set hold [expr {min([sta::worst_slack -min -corner SS], [sta::worst_slack -min -corner FF])}]
puts [format "first route: setup SS %.1f ps, hold %.1f ps" $setup $hold]

# The first round runs in any case. Its slew and capacitance margins keep the
# extracted route inside the limits: the route of 6f30a9b came out with five
# pins up to 346 ps of slew against 320, which only new cells could mend.
set rounds 0
while {$rounds == 0 || (($setup < 0.0 || $hold < 0.0) && $rounds < 2)} {
  incr rounds
  stage_time "repair round $rounds"
  # insert_buffer needs the detailed placer's view of the rows
  detailed_placement
  set adder_buffers [buffer_adder_outputs $rounds 20 4]
  puts "round $rounds: $adder_buffers adder outputs buffered"
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -repair_tns 100 -max_utilization 72
  set_dont_touch [get_nets $adder_nets]
  repair_timing -hold -hold_margin 10 -max_utilization 74
  unset_dont_touch [get_nets $adder_nets]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file [report_file route_congestion_round$rounds.rpt]
  estimate_parasitics -global_routing
  set setup [sta::worst_slack -max -corner SS]
  set hold [expr {min([sta::worst_slack -min -corner SS], [sta::worst_slack -min -corner FF])}]
  puts [format "round %d: setup SS %.1f ps, hold %.1f ps" $rounds $setup $hold]
}
stage_time "done after $rounds repair rounds"

set summary [open [report_file route_summary.txt] w]
puts $summary "repair rounds: $rounds"
foreach corner {SS FF} {
  puts $summary [format "global route %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] \
    [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
close $summary
report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > [report_file route_setup.rpt]
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > [report_file route_hold.rpt]
save_stage 9_global_route.odb
