# fortepiano_ifc global route, with setup and hold repair on its parasitics

source flow/config.tcl
set ::env(SIGNOFF_MODE) merged
set ::clock_tree_built 1

set view_dir $build_dir/partition
set_thread_count $threads
read_corner_libraries [dict create SS $view_dir/ifc_carrier_ss.lib FF $view_dir/ifc_carrier_ff.lib]
read_db $build_dir/5_cts.odb
set_dont_use $repair_dont_use
read_constraints sdc/fortepiano_ifc.sdc
set_parasitic_model
source flow/top/hold_margin.tcl
set_partition_hold_margin

set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# Clock nets
# Repair's incremental routing stopped with GRT-0183 (heap underflow) on a
# tree net, twice. The tree's non-default rules are taken off first, which
# cures it, so the clock nets route at the default width and spacing.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "clock nets: non-default rule taken off $ndr_nets nets"

# Layer adjustments
# The partition's heavier M2 and M3 adjustments (0.55 and 0.4) left the top's
# first route overflowing after 12 extra iterations, while the platform's 0.25
# on every layer, which set_parasitic_model gives, routed the placement with
# none. With M7 blocked along the partitions' side edges, the route of the
# guards' partition views ended with 4 vertical overflows on M3, M5 and M7 in
# the strip where the channel between carriers 1 and 2 meets it. The
# partitions' and banks' signal pins are on M4, so only M5 to M7 keep 0.15,
# which lets the long vertical wires leave M3 there.
set_global_routing_layer_adjustment M5-M7 0.15

# Bank edges
# The router's last violation was an M2 wire of a repair buffer running north
# and south 13 nm from bank 4's obstruction. No cell stands in the banks' row
# halo, so M2 is blocked over each bank and 1.08 um around it, the halo of
# the banks' power grid, and the router crosses that channel on M3 and M4.
# The three M4 markers of 3ef415b came from M3 wires that ran along the last
# track before banks 6 and 7 and turned onto M4 there, 43 nm from the bank's
# M4 obstruction. The six M3 tracks along each bank's west edge are blocked
# too, so a pin's M4 wire leaves the bank by at least 0.216 um before it
# changes layer. A block over the whole M2 halo overflowed the strip beside
# the banks.
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set bank_margin [expr {round(1.08 * $dbu)}]
set m3_band [expr {round(0.216 * $dbu)}]
set bank_edges 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x34"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block [$tech findLayer M2] \
    [expr {[$box xMin] - $bank_margin}] [expr {[$box yMin] - $bank_margin}] \
    [expr {[$box xMax] + $bank_margin}] [expr {[$box yMax] + $bank_margin}]
  odb::dbObstruction_create $block [$tech findLayer M3] \
    [expr {[$box xMin] - $m3_band}] [expr {[$box yMin] - $bank_margin}] \
    [$box xMin] [expr {[$box yMax] + $bank_margin}]
  incr bank_edges
}
puts "bank edges: M2 blocked around $bank_edges banks, M3 along their west edges"

# Stream crossings
# Each tapped stream net crosses to its taps in one unbuffered wire of about
# 260 um through the channel below its partition (flow/top/place.tcl). The
# router put carrier 1's two TVALID crossings on M2 there, where such a wire
# takes about 500 ps, and the others on M6. Nothing else runs along the
# channels, so
# M2 to M5 are blocked there and in the partitions' unobstructed edge bands
# (2.137 um), which leaves the crossings M6. The partitions' own pins at
# their west and east edges stay clear.
set band [expr {round(2.2 * $dbu)}]
set edge_clearance [expr {round(2.16 * $dbu)}]
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ifc_carrier"} {
    lappend partition_boxes [$inst getBBox]
  }
}
set partition_boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $partition_boxes]
set channel_tops [lmap box $partition_boxes {expr {[$box yMin] + $band}}]
set channel_bottoms [concat [list [[$block getDieArea] yMin]] \
  [lmap box [lrange $partition_boxes 0 end-1] {expr {[$box yMax] - $band}}]]
set channels 0
foreach box $partition_boxes top $channel_tops bottom $channel_bottoms {
  foreach layer {M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$box xMin] + $edge_clearance}] $bottom [expr {[$box xMax] - $edge_clearance}] $top
  }
  incr channels
}
puts "stream crossings: M2 to M5 blocked in $channels channels"

# Partition side edges
# The partition's M6 obstruction reaches its east and west edges, while the
# top routes M7 over it. On the routed top a net came down from the last M7
# track over carrier 2's east edge, 32 nm inside it, and the M6 landing of its
# via (27 nm each side of the cut) overlapped the obstruction, the one short
# that the detailed route and the ECO both kept. The global route had given
# the net M7 and M6 in the cell that straddles the edge, where only M7 is free
# over the partition. M7 is blocked along those edges from 0.6 um inside, more
# than one routing cell (0.57 um), to 0.06 um outside, where a landing keeps
# one M6 spacing from the obstruction.
set m7 [$tech findLayer M7]
set band_inside [expr {round(0.6 * $dbu)}]
set band_outside [expr {round(0.06 * $dbu)}]
set side_bands 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ifc_carrier"} continue
  if {[$inst getOrient] ne "R0"} {
    fail "[$inst getName] is placed [$inst getOrient], and the side bands expect R0"
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[[$obstruction getTechLayer] getName] ne "M6"} continue
    set bottom [expr {$y + [$obstruction yMin]}]
    set top [expr {$y + [$obstruction yMax]}]
    if {$x + [$obstruction xMax] == [$box xMax]} {
      odb::dbObstruction_create $block $m7 [expr {[$box xMax] - $band_inside}] $bottom \
        [expr {[$box xMax] + $band_outside}] $top
      incr side_bands
    }
    if {$x + [$obstruction xMin] == [$box xMin]} {
      odb::dbObstruction_create $block $m7 [expr {[$box xMin] - $band_outside}] $bottom \
        [expr {[$box xMin] + $band_inside}] $top
      incr side_bands
    }
  }
}
if {$side_bands != 8} {
  fail "found $side_bands partition side edges under M6, expected 8"
}
puts "partition side edges: M7 blocked along $side_bands edges"

proc stage_time {label} {
  puts "[clock format [clock seconds] -format %H:%M:%S] $label"
}

# Resistance-aware layers
# The stream TVALIDs cross a partition's width from the west edge to their
# taps in the strip, below or between the partitions, where no row takes a
# buffer. Routed on M2, one such wire took 504 ps and the route read -239 ps.
# With the worst 5% of nets given low-resistance layers, the first route read
# -65.5 ps instead of -363.7 ps.
proc route_and_report {label} {
  stage_time "global route ($label)"
  global_route -congestion_iterations 30 -verbose -resistance_aware -critical_nets_percentage 5 \
    -congestion_report_file [report_file route_congestion_$label.rpt]
  estimate_parasitics -global_routing
  # The port budgets count from the mean clock arrival, which the SDC
  # measures as it is read, so it is read again on this route's wires. Read
  # only at the start of the stage, without wires, it chose a reference
  # register that the route left 28 ps early, and the stream inputs read
  # 28 ps better than on the route itself.
  read_constraints sdc/fortepiano_ifc.sdc
  set setup [sta::worst_slack -max -corner SS]
  set hold_ss [sta::worst_slack -min -corner SS]
  set hold_ff [sta::worst_slack -min -corner FF]
  puts [format "route %s: setup SS %.1f ps, hold SS %.1f ps, hold FF %.1f ps" \
    $label $setup $hold_ss $hold_ff]
  return [list $setup [expr {min($hold_ss, $hold_ff)}]]
}

# Adder outputs
# As at the clock tree: the CON nets of HAxp5 and FAx1 are held only while
# hold is repaired (ODB-1200), never during setup repair (ODB-0372).
set adder_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^(HAxp5|FAx1)_} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CON] getNet]
  if {$net ne "NULL"} {
    lappend adder_nets [$net getName]
  }
}

# Fanout
# After a round at 30% slew margin the scan enable pins still read 263 ps at
# FF, on a BUFx24 with 74 loads whose wires the next route stretched again.
# Repair here also splits nets of more than max_fanout loads, which the SDC
# does not bound.
set_max_fanout $max_fanout [current_design]

# Repair rounds
# As in the partition, each round repairs on the last route's parasitics,
# legalizes and routes afresh, since incremental routing stopped there with
# GRT-0228.
set repair_rounds 1
lassign [route_and_report first] setup hold
set rounds 0
while {($setup < 0.0 || $hold < 0.0) && $rounds < $repair_rounds} {
  incr rounds
  stage_time "repair round $rounds"
  repair_design -max_wire_length 80 -slew_margin 30
  repair_timing -setup -repair_tns 100
  if {[llength $adder_nets]} {
    set_dont_touch [get_nets $adder_nets]
  }
  if {[catch {repair_timing -hold -hold_margin 10} message]} {
    puts "hold repair stopped: $message"
  }
  if {[llength $adder_nets]} {
    unset_dont_touch [get_nets $adder_nets]
  }
  detailed_placement
  grt::clear_route_guides
  lassign [route_and_report "round$rounds"] setup hold
}
stage_time "done after $rounds repair rounds"

# Clock pins
# Sign-off holds clock pins to 60 ps at TT. On the routed top of run record
# 20, 30 pins read up to 118 ps there, behind BUFx4 balance buffers whose
# sinks spread over 60 um of the strip. Slews at SS read 1.2 to 1.5 times
# those at TT, so the driver of every clock pin over 60 ps at SS on this
# route moves two drive strengths up its ladder in each of up to four
# rounds, within its flavour, and the placement is then legalized and routed
# again. A driver whose own slew is under two thirds of the limit is left,
# since its sinks are slow from the wire.
set clock_slew_limit 60.0
set drive_ladders {
  BUF {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24}
  ICG {x1 x2 x3 x4 x5}
}
proc larger_master {master} {
  if {![regexp {^(BUF|ICG)(x[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> family drive flavour]} {
    return ""
  }
  set ladder [dict get $::drive_ladders $family]
  set index [lsearch -exact $ladder $drive]
  if {$index < 0 || $index == [llength $ladder] - 1} {
    return ""
  }
  set index [expr {min($index + 2, [llength $ladder] - 1)}]
  set larger [[ord::get_db] findMaster ${family}[lindex $ladder $index]_ASAP7_75t_$flavour]
  return [expr {$larger eq "NULL" ? "" : $larger}]
}
proc slow_clock_pins {pins} {
  set slow {}
  foreach pin $pins {
    if {[get_property $pin slew_max] > $::clock_slew_limit} {
      lappend slow $pin
    }
  }
  return $slow
}
proc worst_clock_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set clock_pins [concat [get_pins -hierarchical */CLK] [get_pins -quiet -hierarchical */clk]]
if {[llength $clock_pins] < 1000} {
  fail "clock pins: found only [llength $clock_pins]"
}
set slow_before [llength [slow_clock_pins $clock_pins]]
set slew_before [worst_clock_slew $clock_pins]
set clock_resized 0
for {set round 0} {$round < 4} {incr round} {
  set drivers [dict create]
  foreach pin [slow_clock_pins $clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[get_property $driver slew_max] < $::clock_slew_limit * 2 / 3} continue
      set inst [sta::sta_to_db_inst [$driver instance]]
      dict set drivers [$inst getName] $inst
    }
  }
  set resized 0
  dict for {name inst} $drivers {
    set master [larger_master [$inst getMaster]]
    if {$master ne ""} {
      $inst swapMaster $master
      incr resized
    }
  }
  if {!$resized} break
  incr clock_resized $resized
}
if {$clock_resized} {
  detailed_placement
  grt::clear_route_guides
  lassign [route_and_report clock] setup hold
}
set clock_line [format "clock pins over %.0f ps at SS: %d before, %d after %d drivers resized; worst %.1f ps before, %.1f ps after" \
  $clock_slew_limit $slow_before [llength [slow_clock_pins $clock_pins]] $clock_resized \
  $slew_before [worst_clock_slew $clock_pins]]
puts $clock_line

set summary [open [report_file route_summary.txt] w]
puts $summary "repair rounds: $rounds"
puts $summary $clock_line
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
save_stage 6_global_route.odb
