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

# Drives load_iterms from source_net through a new buffer at each point (um)
proc build_chain {prefix source_net load_iterms master_name points} {
  set master [[ord::get_db] findMaster $master_name]
  set net $source_net
  foreach iterm $load_iterms {
    $iterm disconnect
  }
  set index 0
  foreach point $points {
    lassign $point x y cell
    if {$cell ne ""} {
      set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] ${prefix}_$index]
    } else {
      set inst [odb::dbInst_create $::block $master ${prefix}_$index]
    }
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $::block ${prefix}_net$index]
    [$inst findITerm Y] connect $net
    incr index
  }
  foreach iterm $load_iterms {
    $iterm connect $net
  }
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
# at SS). They now go up the west strip and through the channel between
# carriers 3 and 2, where the wire is shorter and sits higher. The channel
# has no rows either (the carriers' halos take it whole), so a BUFx12f at
# its west mouth drives the crossing and one buffer at the east mouth takes
# it down the east strip. The repair buffers of the old wires, which
# zigzagged near both ends, go first, and so do the two buffers between the
# tap's gate and its register, which stand side by side.
stage_time "carrier 3 TVALIDs"
remove_buffers_by_name {
  rebuffer8599 wire8484 wire8483 wire14577 wire14575 wire14574 wire8482 wire8481
  rebuffer8594 wire8487 wire8486 wire14573 wire14572 wire14571 wire8485
  place5174 place5173
}
set tap_gate [find_inst _30764_]
set res_net [[[find_inst input826] findITerm Y] getNet]
set chn_net [[[find_inst input724] findITerm Y] getNet]
set res_buffers [build_chain eco_res_tvalid3 $res_net [list [$tap_gate findITerm A1]] \
  BUFx6f_ASAP7_75t_SL {
    {3.0 105.0} {3.0 141.6 BUFx12f_ASAP7_75t_SL}
    {271.4 141.6} {271.4 100.0} {271.4 55.0}
  }]
set chn_buffers [build_chain eco_chn_tvalid3 $chn_net [list [$tap_gate findITerm A2]] \
  BUFx6f_ASAP7_75t_SL {
    {3.0 50.0} {3.0 96.0} {3.0 142.0 BUFx12f_ASAP7_75t_SL}
    {271.4 142.0} {272.0 100.0} {272.0 55.0}
  }]
puts $summary "TVALIDs of carrier 3: $res_buffers and $chn_buffers buffers through the channel above carrier 3"

# The tap's register was clocked 83 ps ahead of the mean arrival at SS. A
# leaf buffer of its own moves it about 25 ps later, toward the mean.
delay_clock_pins eco_tvalid3_clock BUFx4_ASAP7_75t_L {{u_clock_ctrl.tvalid_q[3]$_SDFF_PN0_/CLK}}

# Carrier 3 gate enables
# carrier_in_reset[3] and mom_valid_q[3] reach the enables of the carrier 3
# gates through an OR3 at the top of the east strip (y 472 um), and its
# output came back down 280 um through four repair buffers at 50 to 60 ps
# each. That stretch is buffered again at 45 um. carrier_in_reset[3] is a
# port register, so its clock stays where it is.
stage_time "carrier 3 gate enables"
remove_buffers_by_name {place5168 wire7142 place5167 wire7075}
set enable_net [[[find_inst place5169] findITerm Y] getNet]
set enable_loads {}
foreach name {_29859_ _29853_ _29830_ _29826_ _26443_} {
  foreach iterm [[find_inst $name] getITerms] {
    if {[$iterm getNet] eq $enable_net} {
      lappend enable_loads $iterm
    }
  }
}
set enable_buffers [build_chain eco_carrier3_enable $enable_net $enable_loads BUFx6f_ASAP7_75t_SL {
  {276.0 425.0} {276.0 380.0} {276.0 335.0} {276.0 290.0} {276.0 245.0} {275.5 200.0}
}]
puts $summary "gate enables of carrier 3: [llength $enable_loads] loads behind $enable_buffers buffers"

# Port registers
# u_axil_regs.slot_count_q[23] and slot_count_q[31] stood 50.9 and 48.6 ps
# ahead of the mean arrival of the 59 port registers at SS (47 ps allowed).
# Each of their leaves gets one more buffer, about 25 ps.
stage_time "port registers"
proc leaf_pins {net_name} {
  set pins {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    lappend pins [get_full_name $pin]
  }
  return $pins
}
delay_clock_pins eco_slot_count_clock BUFx4_ASAP7_75t_L [leaf_pins clkbuf_balance_net_3076531]
delay_clock_pins eco_slot_count_high_clock BUFx4_ASAP7_75t_L [leaf_pins clkbuf_balance_net_4156639]

# Bank clock slew
# The leaf of read_enable[5] also clocks bank 4, whose clock pin lies 21 um
# below the leaf's flops, and its BUFx4 gave 95 ps of slew at TT (60
# allowed). The bank gets a buffer of its own from the same net, and the
# leaf's driver becomes a BUFx8.
set bank_leaf [find_inst clkbuf_balance_4306655]
set bank_clock [[find_inst u_result_banks.u_bank4.u_macro] findITerm clk]
touch [$bank_clock getNet]
set bank_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] eco_bank4_clock]
$bank_buffer setLocation [um 280.0] [um 240.5]
$bank_buffer setPlacementStatus PLACED
[$bank_buffer findITerm A] connect [[$bank_leaf findITerm A] getNet]
touch [[$bank_leaf findITerm A] getNet]
set bank_net [odb::dbNet_create $block eco_bank4_clock_net]
$bank_net setSigType CLOCK
[$bank_buffer findITerm Y] connect $bank_net
$bank_clock disconnect
$bank_clock connect $bank_net
$bank_leaf swapMaster [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

# Routing markers
# The router left two M4 spacing markers beside banks 4 and 5 on these
# nets, and left them again when only their wires were destroyed. A sink of
# each is taken off and put back, so that the global route gives them new
# guides as well.
foreach name {_15737_ net5251} {
  set net [$block findNet $name]
  touch $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $net
    break
  }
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

# Pin swaps would move nets between pins without moving the cell, which the
# rerouting below does not look for, so repair only sizes and buffers.
stage_time "setup repair"
set cells_before [llength [$block getInsts]]
if {[catch {repair_timing -setup -setup_margin 5 -max_passes 20 -skip_pin_swap} message]} {
  puts $summary "setup repair stopped: $message"
}
puts $summary "setup: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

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
# top alone, and the session times every changed net without wires. With a
# 5 ps margin here mom_data_q[322] still read -13 ps after the route, so
# the buffers keep 10 ps.
# As at global route, the CON and SN nets of HAxp5 and FAx1 are held while
# hold is repaired, since a buffer before one of their loads stops repair
# (ODB-1200).
stage_time "hold buffers"
set adder_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^(HAxp5|FAx1)_} [[$inst getMaster] getName]]} continue
  foreach pin {CON SN} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend adder_nets [$net getName]
    }
  }
}
if {[llength $adder_nets]} {
  set_dont_touch [get_nets $adder_nets]
}
set cells_before [llength [$block getInsts]]
if {[catch {repair_timing -hold -hold_margin 10 -setup_margin 5} message]} {
  puts $summary "hold repair stopped: $message"
}
if {[llength $adder_nets]} {
  unset_dont_touch [get_nets $adder_nets]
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
