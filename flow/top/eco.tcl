# fortepiano_ifc timing ECO on the routed database, with incremental routing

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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc stage_time {label} {
  puts "[clock format [clock seconds] -format %H:%M:%S] $label"
}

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

# Placement before the edits
# Cells are compared by footprint, so that a flavour swap, which keeps
# every pin and wire, does not count as a change.
proc footprint {inst} {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(L|R|SL)$} $name {} name
  return $name
}

set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [footprint $inst] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# Nets to reroute beyond those of moved, resized and new cells
set touched_nets {}
proc touch {net} {
  if {$net ne "NULL"} {
    lappend ::touched_nets [$net getName]
  }
}

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc find_inst {name} {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

# Removes single-input buffers and hands their loads to their input net
proc remove_buffers_by_name {names} {
  foreach name $names {
    set inst [find_inst $name]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $in_net
    }
    touch $in_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
  }
}

# Drives load_iterm from source_net through a new buffer at each point (um)
proc build_chain {prefix source_net load_iterm master_name points} {
  set master [[ord::get_db] findMaster $master_name]
  set net $source_net
  $load_iterm disconnect
  set index 0
  foreach point $points {
    lassign $point x y
    set inst [odb::dbInst_create $::block $master ${prefix}_$index]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $::block ${prefix}_net$index]
    [$inst findITerm Y] connect $net
    incr index
  }
  $load_iterm connect $net
  return $index
}

# Puts a new buffer between a clock net and some of its sink pins
proc delay_clock_pins {name master_name pins} {
  set master [[ord::get_db] findMaster $master_name]
  set first [sta::sta_to_db_pin [get_pins [lindex $pins 0]]]
  set clock_net [$first getNet]
  set driver [[$clock_net getFirstOutput] getInst]
  set inst [odb::dbInst_create $::block $master $name]
  set location [$driver getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $clock_net
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    $iterm disconnect
    $iterm connect $net
  }
  touch $clock_net
}

# Carrier 3 TVALIDs
# Both TVALIDs of carrier 3 enter at the west edge and have their wake tap
# (u_clock_ctrl.tvalid_q[3]) at the bottom of the east strip. Below carrier
# 3 lies only the die's margin, where no row takes a buffer, so the router
# ran each of them 268 um on M6 unbuffered (50 fF, 174 ps and a 334 ps slew
# at SS). They now go up the west strip, through the channel between
# carriers 3 and 2 and down the east strip, with a buffer every 40 to 50 um.
# The repair buffers of the old wires, which also zigzagged near both ends,
# go first.
stage_time "carrier 3 TVALIDs"
remove_buffers_by_name {
  rebuffer8599 wire8484 wire8483 wire14577 wire14575 wire14574 wire8482 wire8481
  rebuffer8594 wire8487 wire8486 wire14573 wire14572 wire14571 wire8485
}
set tap_gate [find_inst _30764_]
set res_net [[find_inst input826] findITerm Y]
set chn_net [[find_inst input724] findITerm Y]
set res_buffers [build_chain eco_res_tvalid3 [$res_net getNet] [$tap_gate findITerm A1] \
  BUFx6f_ASAP7_75t_SL {
    {4.0 100.0} {4.0 141.6}
    {50.0 141.6} {95.0 141.6} {140.0 141.6} {185.0 141.6} {230.0 141.6} {270.5 141.6}
    {271.0 100.0} {271.0 55.0}
  }]
set chn_buffers [build_chain eco_chn_tvalid3 [$chn_net getNet] [$tap_gate findITerm A2] \
  BUFx6f_ASAP7_75t_SL {
    {4.0 45.0} {4.0 90.0} {4.0 142.0}
    {50.0 142.0} {95.0 142.0} {140.0 142.0} {185.0 142.0} {230.0 142.0} {270.5 142.0}
    {272.0 100.0} {272.0 55.0}
  }]
puts $summary "TVALIDs of carrier 3: $res_buffers and $chn_buffers buffers through the channel above carrier 3"

# The tap's register was clocked 83 ps ahead of the mean arrival at SS. A
# leaf buffer of its own moves it about 25 ps later, toward the mean.
delay_clock_pins eco_tvalid3_clock BUFx4_ASAP7_75t_L {{u_clock_ctrl.tvalid_q[3]$_SDFF_PN0_/CLK}}

# Carrier 3 gate enables
# carrier_in_reset[3] reaches the enables of the carrier 3 gates through
# decode logic at the top of the east strip (330 um up and back), and its
# clock came through two more balance stages than the gates' (0.926 ns
# against 0.632 ns at SS). It now hangs one stage earlier, on the net of
# clkbuf_balance_276252, about 110 ps earlier at SS. Its short paths into
# u_clock_ctrl.release_q[3] and write_pointer_q[6] get hold buffers below.
stage_time "carrier_in_reset[3] clock"
set reset_clock [sta::sta_to_db_pin [get_pins {carrier_in_reset[3]$_SDFF_PN1_/CLK}]]
touch [$reset_clock getNet]
set early_net [[[find_inst clkbuf_balance_276252] findITerm Y] getNet]
$reset_clock disconnect
$reset_clock connect $early_net
touch $early_net
set split_buffer [find_inst leafsplit_36792]
set split_net [[$split_buffer findITerm Y] getNet]
if {[llength [$split_net getITerms]] == 1} {
  touch [[$split_buffer findITerm A] getNet]
  odb::dbInst_destroy $split_buffer
  odb::dbNet_destroy $split_net
}

# Port registers
# u_axil_regs.slot_count_q[23] stood 50.9 ps ahead of the mean arrival of
# the 59 port registers at SS (47 ps allowed). Its leaf, with the other slot
# and program counters, gets one more buffer, about 25 ps.
stage_time "port registers"
set leaf_pins {}
foreach pin [get_pins -of_objects [get_nets clkbuf_balance_net_3076531] -filter "direction == input"] {
  lappend leaf_pins [get_full_name $pin]
}
delay_clock_pins eco_slot_count_clock BUFx4_ASAP7_75t_L $leaf_pins

# Bank clock slew
# The leaf of read_enable[5] also clocks bank 4 and 13 lookup response
# registers, and its BUFx4 gave 95 ps of slew at TT (60 allowed).
set bank_leaf [find_inst clkbuf_balance_4306655]
$bank_leaf swapMaster [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

# Routing markers
# The two M4 spacing markers that the router left beside banks 4 and 5 lie
# on these nets, which are routed afresh.
foreach name {_15737_ net5251} {
  touch [$block findNet $name]
}

# Flavour swaps
# A swap changes only the implant layers of a cell, so its pins and wires
# stay where they are.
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
# Every cell on a path below the target at SS goes to SLVT. Sign-off read
# paths from the inputs up to 16 ps worse than the flow, so they get a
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

stage_time "setup swaps"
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

# Hold
# On each path below the target, the data cell with the most setup slack
# goes to RVT, one cell at a time, while its setup slack at SS stays above
# the margin. Hold buffers then mend what is left.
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

stage_time "hold swaps"
set setup_margin 20.0
set hold_target 5.0
set hold_swaps 0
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
  }
}
puts $summary "hold: $hold_swaps cells swapped to RVT"

# Hold buffers
# Flat timing reads hold on the partition's outputs a few ps worse than the
# top alone, so the buffers keep 5 ps.
stage_time "hold buffers"
set cells_before [llength [$block getInsts]]
if {[catch {repair_timing -hold -hold_margin 5 -setup_margin 5} message]} {
  puts $summary "hold repair stopped: $message"
}
puts $summary "hold: [expr {[llength [$block getInsts]] - $cells_before}] hold buffers"

set left {}
foreach corner {SS FF} {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 50 \
      -endpoint_path_count 1 -slack_max 0] {
    lappend left [format "%s %s %.1f ps" $corner [get_full_name [[$path_end path] pin]] \
      [path_slack $path_end]]
  }
}
puts $summary "hold: [llength $left] endpoints below 0 in the session"
foreach line $left {
  puts $summary "  $line"
}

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

set changed_insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && \
      [dict get $placed_before $name] eq [list [footprint $inst] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    touch $net
  }
}
set chain_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^eco_} [$inst getName]]} {
    set location [$inst getLocation]
    lappend chain_cells [format "%s (%.2f, %.2f)" [$inst getName] \
      [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  }
}
puts $summary "placement: $changed_insts new, resized or moved cells"
puts $summary "  [join $chain_cells "\n  "]"

# Wires of changed nets
set destroyed 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts $summary "route: wires of $destroyed nets destroyed"

stage_time "global route"
global_route -end_incremental

# Detailed route
# The router needs memory for the whole top, while another partition run on
# this machine can peak at 33 GB, so it waits for 18 GB to be free.
proc available_gb {} {
  set stream [open /proc/meminfo]
  set text [read $stream]
  close $stream
  regexp {MemAvailable:\s+([0-9]+) kB} $text -> kb
  return [expr {$kb / 1048576.0}]
}
while {[available_gb] < 18.0} {
  stage_time [format "waiting for memory: %.1f GB available" [available_gb]]
  after 60000
}
stage_time [format "detailed route, %.1f GB available" [available_gb]]
detailed_route \
  -output_drc [report_file eco_route_drc.rpt] \
  -drc_report_iter_step 5 \
  -verbose 1
puts $summary "detailed route: [detailed_route_num_drvs] violations"

# Fill
filler_placement $fill_cells
global_connect

puts $summary [timing_line "after (new wires not extracted)"]
close $summary
close $swaps

save_stage 8_eco.odb
stage_time done
