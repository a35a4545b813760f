# Post-route ECO of either level, after the level's settings in flow/LEVEL/eco.tcl

source flow/config.tcl
source flow/misses.tcl
set ::env(SIGNOFF_MODE) merged
set ::clock_tree_built 1

# A pass that a further pass follows (eco_last_pass 0) fails on a missed
# target, which starts that pass. The last pass keeps its result and lists
# the miss (flow/misses.tcl).
if {![info exists eco_last_pass]} {
  set eco_last_pass 1
}
clear_misses $eco_output

set views [dict create]
dict for {corner file} $eco_views {
  dict set views $corner $build_dir/$file
}
set_thread_count $threads
read_corner_libraries $views
read_db $build_dir/$eco_input.odb
set_dont_use $repair_dont_use
read_constraints sdc/$level.sdc
set_parasitic_model

set block [ord::get_db_block]

# Margins and targets (ps)
# Recovery keeps 20 ps of setup, which leaves room for the hold buffers and
# for nets that the router takes a new way. Hold is repaired to 6 ps because
# flat timing reads hold inside a block 4 to 6 ps worse than the block alone.
set recovery_margin 20.0
set setup_repair_margin 5.0
set hold_repair_margin 6.0
set setup_target 0.0
set hold_target 0.0

proc stage_time {label} {
  puts "[clock format [clock seconds] -format %H:%M:%S -gmt 1] $label"
}

proc read_parasitics {spef} {
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  # The port budgets count from the registers' mean clock arrival, which
  # the SDC measures as it is read, so it is read again on the new wires.
  read_constraints sdc/$::level.sdc
}

proc path_slack {path_end} {
  return [sta::time_sta_ui [$path_end slack]]
}

# Worst slack by path search
# After swaps between path searches, sta::worst_slack and
# total_negative_slack kept one endpoint at -1,161 ps while the path search
# read +5.1 ps, as sign-off did, so figures come from the path search.
proc worst_slack {delay corner} {
  set path_end [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  if {$path_end eq ""} {
    return 1e30
  }
  return [path_slack $path_end]
}

proc negative_slack {delay corner} {
  set total 0.0
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set total [expr {$total + [path_slack $path_end]}]
  }
  return $total
}

proc timing_line {label} {
  set line $label
  foreach corner {SS FF} {
    append line [format " %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, THS %.1f ps;" $corner \
      [worst_slack max $corner] [negative_slack max $corner] \
      [worst_slack min $corner] [negative_slack min $corner]]
  }
  return $line
}

# Extracted parasitics
read_parasitics $build_dir/$eco_input.spef

# Path slacks come in the tool's own units
if {abs([worst_slack max SS] - [sta::worst_slack -max -corner SS]) > 0.1} {
  fail "path slack [worst_slack max SS] does not read in ps"
}

set summary [open [report_file eco_summary.txt] w]
set swap_log [open [report_file eco_swaps.txt] w]
proc note {line} {
  puts $::summary $line
  flush $::summary
  puts $line
}
note [timing_line "before:"]

# Flavours
# LVT, RVT and SLVT of a cell share its footprint and pins, so a swap keeps
# every wire.
proc flavour_of {inst} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    return $flavour
  }
  return ""
}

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

proc swap {inst master} {
  puts $::swap_log "[$inst getName] [[$inst getMaster] getName] [$master getName]"
  $inst swapMaster $master
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Clock gates, tree buffers and the tree's dummy loads. A register is clocked
# from a clock net but drives data.
proc is_clock_cell {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {[$iterm isOutputSignal] || ![is_register $inst]} {
      return 1
    }
  }
  return 0
}

# Cells that keep their flavour
# Beside the clock cells, cells marked dont_touch (the top's TVALID crossing
# buffers) stay as the flow placed them, since their master cannot change.
proc keeps_flavour {inst} {
  return [expr {[$inst isDoNotTouch] || [is_clock_cell $inst]}]
}

# Worst setup slack over an instance's pins
proc instance_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# Pins over their slew or capacitance limit
proc overloaded_pins {{checks {-max_slew -max_capacitance}}} {
  set report [report_file eco_limits.rpt]
  report_check_types {*}$checks -violators > $report
  set stream [open $report]
  set names {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend names $name
    }
  }
  close $stream
  return [lsort -unique $names]
}

# Drivers of those pins, by name, each with its instance and cell
proc overloaded_drivers {{checks {-max_slew -max_capacitance}}} {
  set drivers [dict create]
  foreach name [overloaded_pins $checks] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [$driver instance]
      set inst [sta::sta_to_db_inst $cell]
      dict set drivers [$inst getName] [list $inst $cell]
    }
  }
  return $drivers
}

# Port registers' clock
if {$eco_port_clock} {
  # The tree was balanced on placement estimates, and the port registers move
  # by tens of ps once the wires are extracted. Each round, every port register
  # still outside the window swaps the nearest clock cell on its path that has
  # not been swapped yet, to SLVT when it is late and to RVT when it is early.
  # Only cells that clock at most cone_limit pins take part, so the mean of all
  # registers barely moves.
  source flow/clock_balance.tcl

  proc clock_path_cells {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set cells {}
    while {1} {
      set net [$iterm getNet]
      if {$net eq "NULL"} break
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
          break
        }
      }
      if {$driver eq ""} break
      set inst [$driver getInst]
      lappend cells $inst
      set iterm [$inst findITerm A]
      if {$iterm eq "NULL"} {
        set iterm [$inst findITerm CLK]
      }
      if {$iterm eq "NULL"} break
    }
    return $cells
  }

  proc cone_size_of {inst} {
    set count 0
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      set output [$inst findITerm GCLK]
    }
    set queue [list [$output getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$load getMaster] getName]
        if {[string match BUF* $master] && $pin eq "A"} {
          set next [[$load findITerm Y] getNet]
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
          set next [[$load findITerm GCLK] getNet]
        } else {
          incr count
          continue
        }
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
    return $count
  }

  set clock_window 30.0
  set cone_limit 400
  set clock_swaps 0
  set port_cells [port_registers {clk scan_en}]
  set cones [dict create]
  set swapped [dict create]
  for {set round 0} {$round < 12} {incr round} {
    set mean [register_mean]
    set arrivals [port_arrivals $port_cells]
    puts [format "clock round %d: register mean %.1f ps, port registers from %.1f to %.1f ps" $round $mean \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    set chosen [dict create]
    foreach cell $port_cells arrival $arrivals {
      if {$arrival > $mean + $clock_window} {
        set flavour SL
      } elseif {$arrival < $mean - $clock_window} {
        set flavour R
      } else {
        continue
      }
      foreach inst [clock_path_cells [clock_pin_of $cell]] {
        set name [$inst getName]
        if {![dict exists $cones $name]} {
          dict set cones $name [cone_size_of $inst]
        }
        if {[dict get $cones $name] > $cone_limit} break
        if {[dict exists $swapped $name] || [dict exists $chosen $name]} continue
        if {[flavour_master $inst $flavour] eq ""} continue
        dict set chosen $name [list $inst $flavour]
        break
      }
    }
    if {![dict size $chosen]} break
    dict for {name entry} $chosen {
      lassign $entry inst flavour
      dict set swapped $name [$inst getMaster]
      swap $inst [flavour_master $inst $flavour]
      incr clock_swaps
    }
  }

  # Hold below the swapped cells
  # A clock cell moved to RVT delays every register below it, and a register
  # whose data comes from a port keeps only a few ps of hold (on the partition
  # of run record 26 the first flop of scan chain 6 went from +2.0 to -0.2 ps
  # at FF, with its hold buffers already at RVT). Such a swap is taken back,
  # and the port register that asked for it stays nearer the window's edge.
  set clock_back 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set back [dict create]
    foreach corner {SS FF} {
      foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_target \
          -group_path_count 1000 -endpoint_path_count 1] {
        set clock_pin [clock_pin_of [[[$path_end path] pin] instance]]
        if {$clock_pin eq ""} continue
        foreach inst [clock_path_cells $clock_pin] {
          set name [$inst getName]
          if {[dict exists $swapped $name] && [flavour_of $inst] eq "R"} {
            dict set back $name $inst
          }
        }
      }
    }
    if {![dict size $back]} break
    dict for {name inst} $back {
      swap $inst [dict get $swapped $name]
      incr clock_back
    }
  }
  set arrivals [port_arrivals $port_cells]
  note [format "clock: %d cells swapped, %d taken back for hold, register mean %.1f ps, port registers from %.1f to %.1f ps" \
    $clock_swaps $clock_back [register_mean] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Leakage recovery
# Each round moves every cell whose worst setup slack at SS is at least the
# round's threshold one flavour slower (SLVT to LVT, LVT to RVT). RVT costs
# about 30% of a cell's delay at SS, so the first threshold is safe for any
# path of the period. The later rounds are not, and a round's swaps are
# taken back on every path that then ends below the margin at setup, or
# below its own earlier slack at hold (a register's hold time grows at RVT),
# and on every net over its slew or capacitance limit. A cell taken back
# keeps its flavour for the rest of the stage.
# Clock gates and tree cells keep their flavour. They set the insertion
# delay and skew that sign-off's clocks check judges (port registers within
# 30 ps of the mean, clock slew at most 60 ps at TT against 55 ps now), and
# a slower tree cell moves every register below it, so one slack figure
# cannot judge it. Registers take part, since their clock pin load differs
# by under 5% between flavours.
stage_time "leakage recovery"
proc is_physical {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

set slower {SL L L R}
set candidates {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {![dict exists $slower [flavour_of $inst]]} continue
  if {[is_physical $inst] || [keeps_flavour $inst]} continue
  lappend candidates [list $inst $cell]
}
note "recovery: [llength $candidates] candidate cells"

# Worst hold slack over an instance's pins
proc instance_hold_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set value [get_property $pin slack_min]
    if {[string is double -strict $value] && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# Takes back each swap held in the named dict whose cell ends below the setup
# margin, or below the hold margin with less hold slack than before, or that
# drives a net over a limit, until none is left. Path ends are not listed
# here, since the sessions that did so grew past 9 GB.
proc take_back {swaps_name} {
  upvar #0 $swaps_name swaps
  set restored 0
  for {set pass 0} {$pass < 10} {incr pass} {
    set back {}
    dict for {name entry} $swaps {
      lassign $entry inst master cell hold
      if {[instance_slack $cell] < $::recovery_margin} {
        lappend back $name
        continue
      }
      set slack [instance_hold_slack $cell]
      if {$slack < $::hold_repair_margin && $slack < $hold - 0.05} {
        lappend back $name
      }
    }
    if {$pass == 0} {
      lappend back {*}[dict keys [overloaded_drivers]]
    }
    set changed 0
    foreach name [lsort -unique $back] {
      if {![dict exists $swaps $name]} continue
      lassign [dict get $swaps $name] inst master
      swap $inst $master
      dict unset swaps $name
      dict set ::settled $name 1
      incr changed
    }
    incr restored $changed
    if {$changed == 0} break
  }
  return $restored
}

set settled [dict create]
set kept [dict create]
foreach threshold {250 140 80 45 25} {
  # Slacks are read for every cell before the first swap, since each read
  # after a swap would time the design again.
  set chosen {}
  foreach candidate $candidates {
    lassign $candidate inst cell
    if {[dict exists $settled [$inst getName]]} continue
    if {![dict exists $slower [flavour_of $inst]]} continue
    if {[instance_slack $cell] >= $threshold} {
      lappend chosen [list $inst $cell [instance_hold_slack $cell]]
    }
  }
  set round [dict create]
  foreach entry $chosen {
    lassign $entry inst cell hold
    dict set round [$inst getName] [list $inst [$inst getMaster] $cell $hold]
    swap $inst [flavour_master $inst [dict get $slower [flavour_of $inst]]]
  }
  set restored [take_back round]
  dict for {name entry} $round {
    if {![dict exists $kept $name]} {
      dict set kept $name $entry
    }
  }
  note [format "recovery at %d ps: %d cells slower, %d taken back; setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    $threshold [dict size $round] $restored [worst_slack max SS] [worst_slack min FF]]
}

# A last look over every swap kept, for a cell that lost slack in a later
# round
set restored [take_back kept]
set recovered [dict size $kept]
note "recovery: $restored more taken back at the end"

proc flavour_counts {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [$::block getInsts] {
    if {[is_physical $inst]} continue
    set flavour [flavour_of $inst]
    if {$flavour ne ""} {
      dict incr counts $flavour
    }
  }
  return $counts
}

proc flavour_shares {} {
  set counts [flavour_counts]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set line "$total cells:"
  foreach flavour {R L SL} {
    append line [format " %s %.1f%%" [dict get {R RVT L LVT SL SLVT} $flavour] \
      [expr {100.0 * [dict get $counts $flavour] / $total}]]
  }
  return $line
}
note "recovery: $recovered swaps kept, [flavour_shares]"
note [timing_line "after recovery:"]

# Flavour fixes
# What recovery leaves at setup, hold and slew is first mended by swaps
# alone, one flavour at a time, so that the wires stay as routed. A driver
# over its slew limit goes faster. An endpoint below its target swaps the
# cells of its worst path, longest delay first, until it reaches the repair
# margin: faster for setup and slower for hold. A swap is taken back if its
# cell ends below the other check's margin (for a faster cell, only with less
# hold slack than before). Clock cells keep their flavour as in recovery.
stage_time "flavour fixes"
set faster {R L L SL}
set fix_counts [dict create slew 0 setup 0 hold 0 back 0]

proc fix_swap {inst cell master delay purpose} {
  set original [$inst getMaster]
  if {$delay eq "max"} {
    set hold [instance_hold_slack $cell]
    swap $inst $master
    set slack [instance_hold_slack $cell]
    set kept [expr {$slack >= $::hold_repair_margin || $slack >= $hold - 0.05}]
  } else {
    swap $inst $master
    set kept [expr {[instance_slack $cell] >= $::setup_repair_margin}]
  }
  if {!$kept} {
    swap $inst $original
    dict incr ::fix_counts back
    return 0
  }
  dict incr ::fix_counts $purpose
  return 1
}

# Slew
# The capacitance limits are the same in every flavour, so only slew is
# mended here.
for {set round 0} {$round < 2} {incr round} {
  set swapped 0
  dict for {name entry} [overloaded_drivers -max_slew] {
    lassign $entry inst cell
    if {[is_physical $inst] || [keeps_flavour $inst]} continue
    set flavour [flavour_of $inst]
    if {![dict exists $faster $flavour]} continue
    set master [flavour_master $inst [dict get $faster $flavour]]
    if {$master ne ""} {
      incr swapped [fix_swap $inst $cell $master max slew]
    }
  }
  if {!$swapped} break
}

proc pin_arrival {pin delay} {
  set arrivals {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${delay}_$edge]
    if {[string is double -strict $value]} {
      lappend arrivals $value
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [tcl::mathfunc::max {*}$arrivals]
}

# Cells of a path with a flavour in the given direction, longest delay first.
# The path lists its pins from the endpoint back, and a pin's arrival is its
# latest (or earliest) over all paths and corners, which is close enough to
# rank the cells.
proc path_cells {path_end delay steps} {
  set cells {}
  set previous ""
  set previous_arrival ""
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[get_property $pin is_port]} {
      set previous ""
      continue
    }
    set cell [$pin instance]
    set arrival [pin_arrival $pin $delay]
    if {[get_property $pin direction] eq "output" && $cell eq $previous
        && $arrival ne "" && $previous_arrival ne ""} {
      set inst [sta::sta_to_db_inst $cell]
      set flavour [flavour_of $inst]
      if {[dict exists $steps $flavour] && ![is_physical $inst] && ![keeps_flavour $inst]} {
        set master [flavour_master $inst [dict get $steps $flavour]]
        if {$master ne ""} {
          lappend cells [list $inst $cell $master [expr {$arrival - $previous_arrival}]]
        }
      }
    }
    set previous $cell
    set previous_arrival $arrival
  }
  return [lsort -real -decreasing -index 3 $cells]
}

# Each cell is tried once, whether its swap is kept or not.
set tried [dict create]
proc mend_ends {delay target goal steps purpose} {
  set ends {}
  foreach corner {SS FF} {
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -slack_max $target \
        -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack] {
      lappend ends [list [[$path_end path] pin] $corner]
    }
  }
  foreach end $ends {
    lassign $end pin corner
    for {set step 0} {$step < 20} {incr step} {
      set path_end [lindex [find_timing_paths -path_delay $delay -corner $corner -to $pin] 0]
      if {$path_end eq "" || [path_slack $path_end] >= $goal} break
      set candidate ""
      foreach entry [path_cells $path_end $delay $steps] {
        if {![dict exists $::tried [[lindex $entry 0] getName]]} {
          set candidate $entry
          break
        }
      }
      if {$candidate eq ""} break
      lassign $candidate inst cell master
      dict set ::tried [$inst getName] 1
      fix_swap $inst $cell $master $delay $purpose
    }
  }
}

mend_ends max $setup_target $setup_repair_margin $faster setup
mend_ends min $hold_target $hold_repair_margin $slower hold
note [format "flavour fixes: %d faster for slew, %d faster for setup, %d slower for hold, %d taken back" \
  [dict get $fix_counts slew] [dict get $fix_counts setup] [dict get $fix_counts hold] \
  [dict get $fix_counts back]]
note "flavour fixes: [flavour_shares]"

# The SDC is read again, so that the port budgets count from the mean clock
# arrival after the swaps, as they do in the final views.
read_constraints sdc/$level.sdc
note [timing_line "after flavour fixes:"]

# Targets of the stage
# SLVT may take at most 35% of cells.
set slvt_limit 35.0
proc target_misses {} {
  set misses {}
  foreach corner {SS FF} {
    set setup [worst_slack max $corner]
    set hold [worst_slack min $corner]
    if {$setup < $::setup_target} {
      lappend misses [format "setup %.1f ps at %s" $setup $corner]
    }
    if {$hold < $::hold_target} {
      lappend misses [format "hold %.1f ps at %s" $hold $corner]
    }
  }
  set pins [llength [overloaded_pins]]
  if {$pins} {
    lappend misses "$pins pins over a slew or capacitance limit"
  }
  set counts [flavour_counts]
  set share [expr {100.0 * [dict get $counts SL] / [tcl::mathop::+ {*}[dict values $counts]]}]
  if {$share > $::slvt_limit} {
    lappend misses [format "SLVT at %.1f%% of cells" $share]
  }
  return $misses
}

# With every target met, the routed database is written as it stands,
# fillers and wires included. No wire has changed, so the input's SPEF serves
# the output, and the final views extract afresh anyway.
set misses [target_misses]
if {![llength $misses]} {
  note "flavour fixes met every target, so nothing is placed or routed"
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > [report_file eco_electrical.rpt]
  close $swap_log
  close $summary
  file copy -force $build_dir/$eco_input.spef $build_dir/$eco_output.spef
  save_stage $eco_output.odb
  stage_time done
  exit
}
note "flavour fixes left [join $misses {, }], so the stage repairs and routes"

# Placement before the edits
# Cells are compared by footprint, so that a flavour swap does not count as
# a change.
proc footprint {inst} {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(L|R|SL)$} $name {} name
  return $name
}

remove_fillers
global_route -start_incremental

set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [footprint $inst] [$inst getLocation] [$inst getOrient]]
}
set cells_before [llength [$block getInsts]]

# Slew, capacitance and fanout
stage_time "design repair"
repair_design
note "design repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# Setup
# Sizing only: new buffers and pin swaps would take wires that the rerouting
# below does not look for.
stage_time "setup repair"
if {[catch {repair_timing -setup -setup_margin $setup_repair_margin -max_passes 20 \
    -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal} message]} {
  note "setup repair stopped: $message"
}

# Hold
# The CON and SN nets of HAxp5 and FAx1 are held while hold is repaired, since
# a buffer before one of their loads stops repair (ODB-1200).
stage_time "hold repair"
set adder_nets {}
foreach cell [get_cells *] {
  if {![regexp {^(HAxp5|FAx1)_} [get_property $cell ref_name]]} continue
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    lappend adder_nets {*}[get_nets -quiet -of_objects $pin]
  }
}
if {[llength $adder_nets]} {
  set_dont_touch $adder_nets
}
set cells_before_hold [llength [$block getInsts]]
if {[catch {repair_timing -hold -hold_margin $hold_repair_margin -setup_margin $setup_repair_margin} message]} {
  note "hold repair stopped: $message"
}
if {[llength $adder_nets]} {
  unset_dont_touch $adder_nets
}
note "hold repair: [expr {[llength [$block getInsts]] - $cells_before_hold}] cells added"

# Delay buffers at the endpoints that repair_timing -hold leaves
# (flow/hold_buffers.tcl)
source flow/hold_buffers.tcl
set delay_cell BUFx2_ASAP7_75t_R
set delay_buffers 0
# Endpoint names are read before the first buffer goes in. The path ends
# of the search do not survive an insertion, and reading the next one then
# stopped the timer on an assertion.
foreach corner {SS FF} {
  set names {}
  foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_repair_margin \
      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [[$path_end path] pin]
    if {![get_property $endpoint is_port]} {
      lappend names [get_full_name $endpoint]
    }
  }
  hold_delay_buffers $names $corner $hold_repair_margin $recovery_margin $delay_cell delay_buffers note
}
note "hold: $delay_buffers delay buffers"
note [timing_line "after repair (new nets estimated):"]

# Legalization
# Unchanged cells are locked, so only new and resized cells move.
stage_time "detailed placement"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $placed_before $name]} continue
  if {[lindex [dict get $placed_before $name] 0] ne [footprint $inst]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of changed nets
set touched {}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} {
    incr added
  } elseif {[dict get $placed_before $name] ne [list [footprint $inst] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] 1
  }
}
set removed [expr {[dict size $placed_before] - ([llength [$block getInsts]] - $added)}]
note "placement: $added cells added, $changed resized or moved, $removed removed"

proc destroy_wires {names} {
  set count 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
note "route: wires of [destroy_wires [dict keys $touched]] nets destroyed"

stage_time "global route"
global_route -end_incremental

# The edits are kept ahead of the detailed route, which can take over 20 GB
# here, so that a route that fails or is stopped does not cost them.
save_stage ${eco_output}_placed.odb

# Detailed route
# On a routed block the router can stop with DRT-1231 on a pin of a net that
# was not touched. That net's wire is destroyed too and the route run again.
set route_log [report_file eco_route.log]
for {set attempt 1} {1} {incr attempt} {
  stage_time "detailed route, attempt $attempt"
  set failed [catch {
    tee -file $route_log [list detailed_route -output_drc [report_file eco_route_drc.rpt] \
      -drc_report_iter_step 5 -verbose 1]
  } message]
  if {!$failed} break
  set stream [open $route_log]
  set text [read $stream]
  close $stream
  set nets {}
  foreach {match inst_name pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) } $text] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend nets [[$iterm getNet] getName]
  }
  if {$attempt >= 3 || ![llength $nets]} {
    fail "detailed route: $message"
  }
  note "detailed route stopped on DRT-1231, wires of [destroy_wires $nets] more nets destroyed"
}
set violations [detailed_route_num_drvs]
note "detailed route: $violations violations"

# Fill
filler_placement $fill_cells
global_connect

note "cells: [flavour_shares]"
close $swap_log

# The database is written ahead of extraction, which drops the router's
# patches from it.
save_stage ${eco_output}_routed.odb

# Fresh parasitics and timing
stage_time "extraction"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$eco_output.spef
read_parasitics $build_dir/$eco_output.spef
note [timing_line "after route, extracted:"]

set problems {}
foreach corner {SS FF} {
  set setup [worst_slack max $corner]
  set hold [worst_slack min $corner]
  if {$setup < $setup_target} {
    lappend problems [format "setup %.1f ps at %s" $setup $corner]
  }
  if {$hold < $hold_target} {
    lappend problems [format "hold %.1f ps at %s" $hold $corner]
  }
}
if {$violations > 0} {
  lappend problems "$violations routing violations"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > [report_file eco_electrical.rpt]
close $summary
if {[llength $problems]} {
  if {!$eco_last_pass} {
    fail "ECO missed its targets: [join $problems {, }]"
  }
  leave_miss $eco_output "ECO missed its targets: [join $problems {, }]"
}
file rename -force $build_dir/${eco_output}_routed.odb $build_dir/$eco_output.odb
stage_time done
