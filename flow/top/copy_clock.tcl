# fortepiano_ifc enable-copy clock on the routed and extracted database
#
# Each carrier gate's enable copy (flow/top/cts.tcl) is clocked from its own
# short line, placed between the gates at the root and the top's registers.
# Two paths share that clock: the copy's output to its gate's ENA, and the
# copy's data from the carrier's reset, wake and sleep logic, which lies at
# the carrier's east edge up to 215 um from the gates. cts.tcl chooses the
# line's length on placement estimates before timing repair. On the routed
# top of run record 24 the copies then missed setup at SS by up to 65.1 ps,
# while the gates kept 144.7 to 254.3 ps. This stage moves the copies' clock
# later by delay buffers at the head of their net, so that the two paths
# share the slack, then routes the new nets and extracts. A copy or gate
# left below zero at SS is listed as a miss of the stage (flow/misses.tcl)
# and left to the ECO that follows.

source flow/config.tcl
source flow/misses.tcl
set ::env(SIGNOFF_MODE) merged
set ::clock_tree_built 1

set view_dir $build_dir/partition
set_thread_count $threads
read_corner_libraries [dict create SS $view_dir/ifc_carrier_ss.lib FF $view_dir/ifc_carrier_ff.lib]
read_db $build_dir/7_detail_route.odb
set_dont_use $repair_dont_use
read_constraints sdc/fortepiano_ifc.sdc
set_parasitic_model
set_global_routing_layer_adjustment M5-M7 0.15

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
clear_misses 7_copy_clock
set summary [open [report_file copy_clock_summary.txt] w]
proc note {line} {
  puts $::summary $line
  flush $::summary
  puts $line
}
proc stage_time {label} {
  puts "[clock format [clock seconds] -format %H:%M:%S -gmt 1] $label"
}
proc read_parasitics {spef} {
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  # The port budgets count from the mean clock arrival, so the SDC is read
  # again on these wires.
  read_constraints sdc/fortepiano_ifc.sdc
}
read_parasitics $build_dir/7_detail_route.spef

# Gates and copies
set gate_pins {}
set copy_data_pins {}
set copy_clock_pins {}
set copies {}
for {set c 0} {$c < 4} {incr c} {
  set stem "u_clock_ctrl.gen_carrier_gate\\\[$c\\\].u_gate"
  set pins {}
  foreach name {u_icg/ENA enable_copy/D enable_copy/SI enable_copy/CLK} {
    set pin [get_pins -quiet $stem.$name]
    if {[llength $pin] != 1} {
      fail "carrier $c: pin $name of the gate or its enable copy not found"
    }
    lappend pins $pin
  }
  lassign $pins enable data scan clock
  lappend gate_pins $enable
  lappend copy_data_pins $data $scan
  lappend copy_clock_pins $clock
  lappend copies [get_cells $stem.enable_copy]
}
set clock_net [get_nets -of_objects [lindex $copy_clock_pins 0]]
foreach pin $copy_clock_pins {
  if {[get_full_name [get_nets -of_objects $pin]] ne [get_full_name $clock_net]} {
    fail "the enable copies do not share one clock net"
  }
}
if {[llength [get_pins -of_objects $clock_net]] != 5} {
  fail "the copies' clock net [get_full_name $clock_net] has loads other than the copies"
}

# Worst slack at a set of pins, by path search
proc worst_at {pins delay corner} {
  set worst 1e30
  foreach path_end [find_timing_paths -to $pins -path_delay $delay -corner $corner \
      -group_path_count [llength $pins] -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  if {$worst == 1e30} {
    fail "no $delay path at $corner to [llength $pins] pins"
  }
  return $worst
}
proc copy_line {label} {
  return [format "%s copies' clock at %.1f ps; SS: gates' ENA setup %.1f ps, copies' D and SI setup %.1f ps;\
 FF: gates' ENA setup %.1f ps, copies' D and SI hold %.1f ps" $label \
    [get_property [lindex $::copy_clock_pins 0] arrival_max_rise] \
    [worst_at $::gate_pins max SS] [worst_at $::copy_data_pins max SS] \
    [worst_at $::gate_pins max FF] [worst_at $::copy_data_pins min FF]]
}
note [copy_line "before:"]

# Shift
# The copies move by half the difference of the two setup slacks at SS, in
# whole delay stages, at most 8.
set delay_cell BUFx4_ASAP7_75t_$flavour
set gate_slack [worst_at $gate_pins max SS]
set copy_slack [worst_at $copy_data_pins max SS]
set shift [expr {($gate_slack - $copy_slack) / 2.0}]
set start [get_property [lindex $copy_clock_pins 0] arrival_max_rise]
note [format "shift wanted: %.1f ps" $shift]

proc footprint {inst} {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(L|R|SL)$} $name {} name
  return $name
}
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

remove_fillers
global_route -start_incremental
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [footprint $inst] [$inst getLocation] [$inst getOrient]]
}

# Buffers go in at the head of the copies' net, next to the copies. A new
# net has no parasitics until it is routed, so each stage is judged on its
# cell delay, and the extraction below gives the real figures.
set stages 0
set copy_inst [sta::sta_to_db_inst [lindex $copies 0]]
lassign [$copy_inst getLocation] copy_x copy_y
set location [list [expr {$copy_x / double($dbu)}] [expr {$copy_y / double($dbu) + 2.2}]]
while {$stages < 8} {
  set now [get_property [lindex $copy_clock_pins 0] arrival_max_rise]
  if {$stages > 0} {
    set stage_delay [expr {($now - $start) / $stages}]
    if {$now - $start + $stage_delay / 2.0 > $shift} break
  } elseif {$shift < 10.0} {
    break
  }
  incr stages
  insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects [lindex $copy_clock_pins 0]] \
    -load_pins $copy_clock_pins -location $location \
    -buffer_name clk_copy_shift_$stages -net_name clk_copy_shift_${stages}_net
  [[sta::sta_to_db_pin [lindex $copy_clock_pins 0]] getNet] setSigType CLOCK
}
note [format "%d delay stages, copies' clock from %.1f to %.1f ps before routing" $stages $start \
  [get_property [lindex $copy_clock_pins 0] arrival_max_rise]]

# Legalization
# Unchanged cells are locked, so only the new buffers move.
stage_time "detailed placement"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $placed_before [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $placed_before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] 1
  }
}
note "route: wires of [destroy_wires [dict keys $touched]] nets destroyed, [dict size $touched] nets to route"
stage_time "global route"
global_route -end_incremental

# Detailed route
# On a routed top the router can stop with DRT-1231 on a pin of a net that
# was not touched. That net's wire is destroyed too and the route run again.
set route_log [report_file copy_clock_route.log]
for {set attempt 1} {1} {incr attempt} {
  stage_time "detailed route, attempt $attempt"
  set failed [catch {
    tee -file $route_log [list detailed_route -droute_end_iter 20 \
      -output_drc [report_file copy_clock_drc.rpt] -verbose 1]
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
  global_route -start_incremental
  note "detailed route stopped on DRT-1231, wires of [destroy_wires $nets] more nets destroyed"
  global_route -end_incremental
}
set violations [detailed_route_num_drvs]
note "detailed route: $violations violations"

filler_placement $fill_cells
global_connect

# The database is written ahead of extraction, which drops the router's
# patches from it.
save_stage 7_copy_clock_routed.odb

stage_time "extraction"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/7_copy_clock.spef
read_parasitics $build_dir/7_copy_clock.spef
note [copy_line "after route, extracted:"]

# Routing violations are left to the ECO's route, which follows at once,
# routes the whole top again if it must and lists any that remain.
if {$violations > 0} {
  note "$violations routing violations left to the ECO's route"
}
set problems {}
if {[worst_at $gate_pins max SS] < 0.0} {
  lappend problems "gates' ENA setup below zero at SS"
}
if {[worst_at $copy_data_pins max SS] < 0.0} {
  lappend problems "copies' setup below zero at SS"
}
close $summary
if {[llength $problems]} {
  leave_miss 7_copy_clock "enable-copy clock: [join $problems {, }], left to the ECO"
}
file rename -force $build_dir/7_copy_clock_routed.odb $build_dir/7_copy_clock.odb
stage_time done
