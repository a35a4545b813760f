# fortepiano_ifc timing ECO on the routed database, by flavour swaps only
#
# Buffers and resized cells need new wires, and the router then takes the
# whole top through its passes again, so the last misses are mended by
# swapping cells between LVT, RVT and SLVT, which keeps every wire.

source flow/config.tcl
set ::env(SIGNOFF_MODE) merged
set ::clock_tree_built 1

set view_dir $build_dir/partition
set_thread_count $threads
read_corner_libraries [dict create SS $view_dir/ifc_carrier_ss.lib FF $view_dir/ifc_carrier_ff.lib]
read_db $build_dir/7_detail_route.odb
set_dont_use $repair_dont_use
read_constraints sdc/fortepiano_ifc.sdc
set_parasitic_model

# Extracted parasitics
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/7_detail_route.spef
}

# The port budgets count from the port registers' mean clock arrival, which
# the SDC measures as it is read, so it is read again on the extracted wires.
# Read before them, the partition's path from chn_tvalid read 16 ps more
# than sign-off.
read_constraints sdc/fortepiano_ifc.sdc

proc path_slack {path_end} {
  return [sta::time_sta_ui [$path_end slack]]
}

proc timing_line {label} {
  set line $label
  foreach corner {SS FF} {
    append line [format " %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps;" $corner \
      [sta::worst_slack -max -corner $corner] \
      [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
  return $line
}

# Path slacks come in the tool's own units
# Unsorted, the first path end of the top crashed the session in
# Path::minMax, so the list is sorted by slack.
set worst_path [lindex [find_timing_paths -path_delay max -corner SS -sort_by_slack] 0]
if {abs([path_slack $worst_path] - [sta::worst_slack -max -corner SS]) > 0.1} {
  fail "path slack [path_slack $worst_path] does not read in ps"
}

set summary [open [report_file eco_summary.txt] w]
set swaps [open [report_file eco_swaps.txt] w]
puts $summary [timing_line before]

# A flavour swap changes only the implant layers of a cell, so its pins and
# every wire stay where they are, and the route needs no change.
proc flavour_master {inst flavour} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem current]} {
    return ""
  }
  if {$current eq $flavour} {
    return ""
  }
  set master [[ord::get_db] findMaster $stem$flavour]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

# The path's pins run back through the clock tree, whose cells must keep
# their delay, so only cells that drive signal nets count.
proc path_instances {path_end} {
  set insts {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_port]} continue
    if {[get_property $pin direction] ne "output"} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return $insts
}

proc swap {inst master} {
  puts $::swaps "[$inst getName] [[$inst getMaster] getName] [$master getName]"
  $inst swapMaster $master
}

# Setup
# Every cell on a path below the target at SS goes to SLVT, so that no area
# and no wire changes. On the partition, sign-off read the path from
# chn_tvalid 16 ps worse than its ECO did, so paths from the inputs get a
# larger target.
proc swap_paths_to_slvt {paths} {
  set changed 0
  foreach path $paths {
    foreach inst [path_instances $path] {
      if {[$inst isFixed]} continue
      set master [flavour_master $inst SL]
      if {$master eq ""} continue
      swap $inst $master
      incr changed
    }
  }
  return $changed
}

set setup_target 5.0
set input_target 25.0
set setup_swaps 0
for {set round 0} {$round < 20} {incr round} {
  set paths [find_timing_paths -path_delay max -corner SS -group_path_count 50 \
    -endpoint_path_count 1 -slack_max $setup_target]
  set changed [swap_paths_to_slvt $paths]
  set paths [find_timing_paths -path_delay max -corner SS -from [all_inputs] \
    -group_path_count 50 -endpoint_path_count 1 -slack_max $input_target]
  incr changed [swap_paths_to_slvt $paths]
  incr setup_swaps $changed
  if {$changed == 0} break
}
puts $summary "setup: $setup_swaps cells swapped to SLVT"

# Slew
# The driver of each pin over its slew limit goes to SLVT, whose stronger
# output stage shortens the edge without a new cell.
set slew_swaps 0
for {set round 0} {$round < 3} {incr round} {
  set report [report_file eco_slew.rpt]
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set pins {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  close $stream
  set changed 0
  foreach name [lsort -unique $pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set db_net [[sta::sta_to_db_pin $driver] getNet]
      if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
      set inst [sta::sta_to_db_inst [$driver instance]]
      set master [flavour_master $inst SL]
      if {$master eq ""} continue
      swap $inst $master
      incr changed
    }
  }
  incr slew_swaps $changed
  if {$changed == 0} break
}
puts $summary "slew: $slew_swaps drivers swapped to SLVT"

# Hold
# On each path below the target, the data cell with the most setup slack
# goes to RVT, one cell at a time, while its setup slack at SS stays above
# the margin. The target leaves room for flat timing, which reads hold inside
# a block a few ps worse than the block alone.
proc best_hold_candidate {path_end margin} {
  set best ""
  set best_slack $margin
  foreach inst [path_instances $path_end] {
    if {[flavour_master $inst R] eq ""} continue
    set slack 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    if {$slack > $best_slack} {
      set best $inst
      set best_slack $slack
    }
  }
  return $best
}

set setup_margin 20.0
set hold_target 5.0
set hold_swaps 0
set left {}
foreach corner {SS FF} {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 200 \
      -endpoint_path_count 1 -slack_max $hold_target] {
    lappend endpoints [get_full_name [[$path_end path] pin]]
  }
  foreach endpoint $endpoints {
    for {set step 0} {$step < 8} {incr step} {
      set path_end [lindex [find_timing_paths -path_delay min -corner $corner -to [get_pins $endpoint]] 0]
      if {[path_slack $path_end] >= $hold_target} break
      set inst [best_hold_candidate $path_end $setup_margin]
      if {$inst eq ""} break
      swap $inst [flavour_master $inst R]
      incr hold_swaps
    }
    set path_end [lindex [find_timing_paths -path_delay min -corner $corner -to [get_pins $endpoint]] 0]
    if {[path_slack $path_end] < $hold_target} {
      lappend left [format "%s %s %.1f ps" $corner $endpoint [path_slack $path_end]]
    }
  }
}
puts $summary "hold: $hold_swaps cells swapped to RVT, [llength $left] endpoints left"
foreach line $left {
  puts $summary "  $line"
}
puts $summary [timing_line after]
close $summary
close $swaps

save_stage 8_eco.odb
