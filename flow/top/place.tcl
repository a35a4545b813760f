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

# Stream taps
# Each carrier's two TVALIDs enter beside its partition's west pins and are
# ORed with the core reset into a wake tap register, whose loads are all in
# the strip. The residual TVALID, TLAST and TUSER and the partition's
# residual TREADY also reach the registers that find a slot's first beat for
# the configuration snapshot. No row lies over a partition or in a channel,
# so every buffer that repair strung on a crossing was legalized to one of its
# ends, and the clumps cost about 300 ps at the last routed top. The tap
# registers and their gates therefore stand in the strip at the channel below
# their partition, and each tapped net crosses that channel in one wire from
# a strong buffer at the west mouth. The crossing is kept from repair, which
# would only buffer it again. They are fixed there through global placement,
# so that the placer and its timing buffers build the reset and status nets
# around them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc fanout_cells {net depth} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    lappend cells $inst
    if {$depth == 0 || [is_register $inst]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend cells {*}[fanout_cells [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $cells
}

set crossing_cell BUFx16f_ASAP7_75t_$flavour
set west_x [expr {[[$block getCoreArea] xMin] + round(1.08 * $dbu)}]
set taps {}
set crossings {}
set fixed {}

# Net of a stream pin beside the partition, and its loads in the strip. An
# input port has a port buffer of its own, and the partition and the taps hang
# on that buffer's output. The partition drives its TREADY, and the port's
# output buffer and the taps hang on that net.
proc tap_net {name} {
  set port_net [[$::block findBTerm $name] getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] == [string match *_tready $name]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || [llength [$port_net getITerms]] != 1} {
    fail "$name has no port buffer of its own"
  }
  if {[string match *_tready $name]} {
    return [list [[$port_buffer findITerm A] getNet] $port_buffer]
  }
  return [list [[$port_buffer findITerm Y] getNet] $port_buffer]
}

foreach port [get_ports {cc*_res_tvalid cc*_chn_tvalid cc*_res_tlast cc*_res_tuser* cc*_res_tready}] {
  set name [get_full_name $port]
  lassign [tap_net $name] net port_buffer
  set partition ""
  set loads {}
  set scan_inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set partition $inst
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend scan_inputs $iterm
    } elseif {![$iterm isOutputSignal] && $inst ne $port_buffer} {
      lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }

  # A scan flop's SI takes its own D until the chains are stitched, but the
  # crossing is kept from edits, so a tap flop's SI takes its own output
  # instead and the stitching finds it on a net it may change.
  foreach iterm $scan_inputs {
    set output ""
    foreach candidate [[$iterm getInst] getITerms] {
      if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
        set output $candidate
      }
    }
    if {$output eq ""} {
      fail "[[$iterm getInst] getName] on $name has no output net for its SI"
    }
    $iterm disconnect
    $iterm connect [$output getNet]
  }
  if {$partition eq "" || ![llength $loads]} {
    fail "$name does not feed both its partition and a tap"
  }
  set box [$partition getBBox]
  set mouth_y [$box yMin]
  set strip_x [expr {[$box xMax] + round(1.5 * $dbu)}]
  set cone [lsort -unique [fanout_cells $net 6]]
  set cone [lsearch -all -inline -exact -not $cone $port_buffer]
  foreach inst $cone {
    if {[lsearch -exact $fixed $inst] >= 0} continue
    $inst setLocation $strip_x $mouth_y
    lappend fixed $inst
    if {[is_register $inst]} {
      dict set taps [$inst getName] 1
    }
  }
  # The wake tap keeps a crossing of its own, as before the snapshot, so that
  # no repair on the wake path meets the snapshot's loads on a wire it may
  # not edit.
  set wake_loads {}
  set other_loads {}
  foreach pin $loads {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set reach {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend reach {*}[fanout_cells [$output getNet] 5]
      }
    }
    if {[lsearch -regexp [lmap cell $reach {$cell getName}] {tvalid_q}] >= 0} {
      lappend wake_loads $pin
    } else {
      lappend other_loads $pin
    }
  }
  regsub {^cc([0-3])_(res|chn)_(\S+)$} [string map {[ _ ] {}} $name] {stream_crossing_\1_\2_\3} crossing_name
  foreach group [list $wake_loads $other_loads] suffix {{} _snapshot} {
    if {![llength $group]} continue
    insert_buffer -buffer_cell $crossing_cell -load_pins $group \
      -location [list [expr {$west_x / double($dbu)}] [expr {$mouth_y / double($dbu)}]] \
      -buffer_name $crossing_name$suffix -net_name $crossing_name${suffix}_net
    set crossing [[sta::sta_to_db_pin [lindex $group 0]] getNet]
    lappend crossings [$crossing getName]
    puts "stream tap $name: crossing [$crossing getName] to [llength $group] loads"
  }
  puts "stream tap $name: [join [lmap inst $cone {$inst getName}] {, }]"
}

# Four wake registers, and per carrier the take, TLAST and snapshot-load
# registers of the first-beat search
set tap_names [dict keys $taps]
set expected {tvalid_q res_take_q res_last_q snapshot_load_q}
foreach tap $tap_names {
  if {![regexp {(tvalid_q|res_take_q|res_last_q|snapshot_load_q)\\?\[[0-3]\\?\]} $tap]} {
    fail "stream tap register $tap is none of $expected"
  }
}
if {[llength $tap_names] != 16} {
  fail "found [llength $tap_names] stream tap registers, expected 16: [join [lsort $tap_names] {, }]"
}
# A TREADY crossing shares its input net with the port's output buffer, which
# repair may have to buffer, so that crossing buffer is left free to resize
# and only its wire is kept.
foreach name $crossings {
  set net [get_nets $name]
  set_dont_touch $net
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  if {![string match *_tready_net* $name]} {
    set_dont_touch $driver
  }
  lappend fixed [sta::sta_to_db_inst $driver]
}

# Lookup request registers
# The request inputs keep the least setup at SS of any port, since their
# 610 ps count from the mean clock arrival and the wire from the pins takes
# much of the rest. Left free, the placer drew the two registers of
# lu_req_carrier towards the bank decode, 180 um north of the pins, where the
# tree clocked them 27 ps before the mean. Every request register is held
# west of the bank column at its pin's height through global placement.
set bank_west [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
    set bank_west [expr {min($bank_west, [[$inst getBBox] xMin])}]
  }
}
set request_x [expr {$bank_west - round(3 * $dbu)}]
set request_registers {}
foreach port [get_ports lu_req_*] {
  set pin_y [[[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox] yCenter]
  foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path_end endpoint]]]
    if {![is_register $inst] || [$inst getName] in $request_registers} continue
    $inst setLocation $request_x $pin_y
    lappend fixed $inst
    lappend request_registers [$inst getName]
  }
}
puts "lookup request registers: [llength $request_registers] held beside the pins"

foreach inst $fixed {
  $inst setPlacementStatus FIRM
}

# Global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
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
# Repair buffers that stand on a partition are pulled off it by the legalizer,
# which is what the long-wire delays after this step come from.
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ifc_carrier"} {
    set box [$inst getBBox]
    lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set over_partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  foreach box $partition_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      incr over_partitions
      break
    }
  }
}
puts "placement: $over_partitions cells on the partitions before legalization"
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage 3_place.odb

# Congestion estimate
# Global routing is only an estimate here and is not saved with the stage.
# Its congestion table is printed only with -verbose.
global_route -allow_congestion -verbose -congestion_iterations 10 \
  -congestion_report_file [report_file place_congestion.rpt]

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
