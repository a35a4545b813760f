# fortepiano_ifc clock ECO on the routed and extracted ECO database
#
# The tree is built and resized on placement and global-route estimates.
# After detailed routing, the top of run record 21 read up to 67.4 ps of
# clock-pin slew at TT on 8 pins against sign-off's 60 ps, on tree nets that
# cts.tcl had stretched to registers and gates up to 77 um from their driver,
# and its scan-out register u_axil_regs.slot_count_q[52] 52.1 ps before the
# mean clock arrival against 47.05 ps. This stage puts a buffer in front of
# the far sinks of each slow net and a delay buffer in front of each early
# port register, then routes the changed nets and extracts them. The buffers
# move their sinks about 20 ps later, which breaks hold at FF, so the timing
# is mended by flow/top/clock_eco_timing.tcl after it. Routing violations
# that a round leaves are listed as its miss (flow/misses.tcl)
# and go to the incremental routes of the passes after it.

source flow/config.tcl
source flow/misses.tcl
set ::env(SIGNOFF_MODE) merged
set ::clock_tree_built 1

# A split moves the wires of its net, and on the build of 0d59f8c the sinks
# left on a split net came out slow once it was routed again. So the stage
# runs in two rounds (CLOCK_ROUND 1 and 2), and the second, which top.mk runs
# only when the first leaves slow pins or early port registers, starts from
# the first's routed and extracted database.
set round [expr {[info exists ::env(CLOCK_ROUND)] ? $::env(CLOCK_ROUND) : 1}]
if {$round ni {1 2}} {
  fail "CLOCK_ROUND must be 1 or 2"
}
set view_dir $build_dir/partition
set_thread_count $threads
read_corner_libraries [dict create SS $view_dir/ifc_carrier_ss.lib FF $view_dir/ifc_carrier_ff.lib]
if {$round == 1} {
  read_db $build_dir/8_eco.odb
} else {
  read_db $build_dir/8_clock_round1.odb
}
set_dont_use $repair_dont_use
read_constraints sdc/fortepiano_ifc.sdc
set_parasitic_model
set_global_routing_layer_adjustment M5-M7 0.15
source flow/top/scan_enable_wires.tcl

set block [ord::get_db_block]
clear_misses 8_clock_round$round
set summary [open [report_file clock_eco_summary_$round.txt] w]
proc note {line} {
  puts $::summary $line
  flush $::summary
  puts $line
}
proc stage_time {label} {
  puts "[clock format [clock seconds] -format %H:%M:%S -gmt 1] $label"
}
proc worst {delay corner} {
  set path_end [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  return [sta::time_sta_ui [$path_end slack]]
}
proc timing_line {label} {
  return [format "%s SS: setup WNS %.1f ps, hold WNS %.1f ps; FF: setup WNS %.1f ps, hold WNS %.1f ps" \
    $label [worst max SS] [worst min SS] [worst max FF] [worst min FF]]
}
proc read_parasitics {spef} {
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  # The port budgets count from the mean clock arrival, so the SDC is read
  # again on these wires.
  read_constraints sdc/fortepiano_ifc.sdc
}

# Limits (ps)
# Slews at SS read 1.15 to 1.5 times those at TT on this top, so 62 ps at SS
# keeps sign-off's 60 ps at TT. Port registers are held to 40 ps of their
# clock's mean at SS, inside sign-off's 5% of the period.
set clock_slew_limit 62.0
set port_window {clk 40.0 axi_clk 80.0}
set split_cell BUFx8_ASAP7_75t_$flavour
set gate_buffer_cell BUFx12f_ASAP7_75t_$flavour
set delay_cell BUFx2_ASAP7_75t_$flavour

# Clock pins and their slew
set clock_pins [concat [get_pins -hierarchical */CLK] [get_pins -quiet -hierarchical */clk]]
if {[llength $clock_pins] < 1000} {
  fail "clock pins: found only [llength $clock_pins]"
}
proc slow_clock_pins {} {
  set slow {}
  foreach pin $::clock_pins {
    if {[get_property $pin slew_max] > $::clock_slew_limit} {
      lappend slow $pin
    }
  }
  return $slow
}
proc worst_clock_slew {} {
  set worst 0.0
  foreach pin $::clock_pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Port registers and their latency
# A register's latency is midway between its early and late arrival at SS,
# and the mean is over every register of its clock, as sign-off counts them
# (the SDC sources its clock_arrival procedures). The registers are found in
# func, with scan_en held at 0, and the partitions are left out.
source flow/clock_balance.tcl
set_case_analysis 0 [get_ports scan_en]
set port_cells {}
foreach cell [port_registers {clk axi_clk scan_en}] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend port_cells $cell
  }
}
unset_case_analysis [get_ports scan_en]
proc clock_means {} {
  set means {}
  foreach clock {clk axi_clk} {
    lassign [::clock_arrival::measure $clock] name pins corner_means
    dict set means $clock [expr {[dict get $corner_means SS] * 1e12}]
  }
  return $means
}
# Each port register with its clock and its offset from that clock's mean
proc port_offsets {} {
  set means [clock_means]
  set offsets {}
  foreach cell $::port_cells {
    set pin [clock_pin_of $cell]
    set latencies [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $latencies {
      if {![dict exists $means $clock] || ![dict exists $corners SS]} continue
      lappend offsets [list $cell $clock [expr {[dict get $corners SS] * 1e12 - [dict get $means $clock]}]]
    }
  }
  return $offsets
}
proc port_line {label} {
  set early 0.0
  set late 0.0
  foreach entry [port_offsets] {
    lassign $entry cell clock offset
    set early [expr {min($early, $offset)}]
    set late [expr {max($late, $offset)}]
  }
  return [format "%s port registers from %.1f to %+.1f ps of their clock's mean at SS" $label $early $late]
}

if {$round == 1} {
  read_parasitics $build_dir/8_eco.spef
} else {
  read_parasitics $build_dir/8_clock_round1.spef
}
note [timing_line "round $round, start:"]
note [format "round %d, start: %d clock pins over %.0f ps at SS, worst %.1f ps" \
  $round [llength [slow_clock_pins]] $clock_slew_limit [worst_clock_slew]]
note [port_line "round $round, start:"]

# Placement before the edits
proc footprint {inst} {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(L|R|SL)$} $name {} name
  return $name
}
set dbu [$block getDbUnitsPerMicron]

# Location of a clock pin in um. A macro's pin can lie far from the macro's
# origin, so its own shape is used.
proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock] || [catch {$iterm getBBox} box]} {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Slow sinks of a net in groups of neighbours
# A single buffer at the centre of sinks spread over a net, as the first
# version of this stage placed, left bank 0's clock pin and three flops 89 ps
# slow on 0d59f8c, behind a buffer between them. A macro's pin gets a buffer
# of its own, and other sinks are grouped within cluster_radius of the first
# sink of their group.
set cluster_radius 12.0
proc sink_groups {pins} {
  set groups {}
  set rest {}
  foreach pin $pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend groups [list $pin]
    } else {
      lappend rest [list $pin [pin_location $pin]]
    }
  }
  while {[llength $rest] > 0} {
    lassign [lindex $rest 0] seed_pin seed_location
    lassign $seed_location sx sy
    set group {}
    set left {}
    foreach entry $rest {
      lassign $entry pin location
      lassign $location px py
      if {abs($px - $sx) + abs($py - $sy) <= $::cluster_radius} {
        lappend group $pin
      } else {
        lappend left $entry
      }
    }
    lappend groups $group
    set rest $left
  }
  return $groups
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

set splits 0
set delays 0
set slow_pins [slow_clock_pins]
remove_fillers
global_route -start_incremental
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [footprint $inst] [$inst getLocation] [$inst getOrient]]
}

# Stream crossings
# Each crossing is one wire of about 260 um on M6 from a BUFx16f at the
# channel's west mouth to its tap in the strip, with about 3.3 kohm. On the
# routed top of run record 24, 21 of the 36 read 294 to 509 ps of slew at
# their load at SS, against the cells' 320 ps, and repair may not buffer
# them. Those run beside other wires over their length, with 39 to 63 fF of
# coupling against 26 fF in all on the others. In the first round every
# crossing over 300 ps is routed again at three times the spacing on M6 and
# twice on M5, at the minimum width. A wider wire breaks the kit's M6 width
# rules (M6.W.3 takes no even multiple of the minimum, and the width table
# allows 0.16 um next), which the router does not enforce.
set wide_crossings {}
if {$round == 1} {
  create_ndr -name crossing_wide -spacing {M5 *2 M6 *3}
  foreach net [get_nets stream_crossing_*] {
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= 300.0} continue
    assign_ndr -ndr crossing_wide -net [get_full_name $net]
    lappend wide_crossings [get_full_name $net]
    note [format "round %d crossing: %s at %.1f ps, routed again at wide spacing" $round [get_full_name $net] $worst]
  }
}

# Weak clock gates
# The snapshot's tap registers of carriers 1 and 2 sat up to 63.9 ps after
# the clock's mean at SS, behind an ICGx1 that drove 21.3 fF with 263.8 ps
# of slew. In the first round every gate of the top's registers whose
# output is over the slew limit at SS gets a BUFx12f at its output, so that
# it drives one short wire. The carrier gates keep their own buffers, since
# the partitions' clock pins are balanced on them.
set gate_buffers 0
if {$round == 1} {
  foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    if {[string match u_clock_ctrl.* [get_full_name $cell]]} continue
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $pin slew_max] <= $clock_slew_limit} continue
    note [format "round %d gate: %s at %.1f ps, clock_gate_buffer_%d at its output" \
      $round [get_full_name $cell] [get_property $pin slew_max] $gate_buffers]
    insert_buffer -buffer_cell $gate_buffer_cell -net [get_nets -of_objects $pin] -location [pin_location $pin] \
      -buffer_name clock_gate_buffer_$gate_buffers -net_name clock_gate_buffer_net_$gate_buffers
    set gate_net [[sta::sta_to_db_pin $pin] getNet]
    $gate_net setSigType CLOCK
    foreach iterm [$gate_net getITerms] {
      set output [[$iterm getInst] findITerm Y]
      if {![$iterm isOutputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        [$output getNet] setSigType CLOCK
      }
    }
    incr gate_buffers
  }
}

# Slow nets
# Each group of slow sinks moves behind one BUFx8 at its centre, so the
# long wire drives a single input.
set slow_nets [dict create]
foreach pin $slow_pins {
  dict lappend slow_nets [get_full_name [get_nets -of_objects $pin]] $pin
}
dict for {net_name pins} $slow_nets {
  foreach group [sink_groups $pins] {
    set x 0.0
    set y 0.0
    foreach pin $group {
      lassign [pin_location $pin] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set count [llength $group]
    set location [list [expr {$x / $count}] [expr {$y / $count}]]
    insert_buffer -buffer_cell $split_cell -net [get_nets $net_name] -load_pins $group -location $location \
      -buffer_name clock_split_${round}_$splits -net_name clock_split_net_${round}_$splits
    note [format "round %d split: %s, %d sinks behind clock_split_%d_%d at (%.1f, %.1f) um" \
      $round $net_name $count $round $splits {*}$location]
    incr splits
  }
}

# Early port registers
# Each one before the window takes a delay buffer of its own at its clock
# pin, which moves it about 15 ps later at SS. The gate buffers move their
# registers earlier by more than their slew, so the second round, on the
# first one's extracted wires, delays the ones that they moved too far.
proc early_ports {} {
  set early {}
  foreach entry [port_offsets] {
    lassign $entry cell clock offset
    if {$offset < -[dict get $::port_window $clock]} {
      lappend early $entry
    }
  }
  return $early
}
foreach entry [early_ports] {
  lassign $entry cell clock offset
  set pin [clock_pin_of $cell]
  insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [pin_location $pin] -buffer_name clock_delay_${round}_$delays -net_name clock_delay_net_${round}_$delays
  note [format "round %d delay: %s at %.1f ps, clock_delay_%d_%d" $round [get_full_name $cell] $offset $round $delays]
  incr delays
}
note [format "round %d edits: %d gate buffers, %d nets split, %d split buffers and %d delay buffers in all" \
  $round $gate_buffers [dict size $slow_nets] $splits $delays]

# Legalization
# Unchanged cells are locked, so only the new buffers move.
stage_time "round $round detailed placement"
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

# Wires of changed nets
set touched [dict create]
foreach name $wide_crossings {
  dict set touched $name 1
}
foreach inst [$block getInsts] {
  if {[dict exists $placed_before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] 1
  }
}
note "round $round route: wires of [destroy_wires [dict keys $touched]] nets destroyed,\
  [dict size $touched] nets to route"

stage_time "round $round global route"
global_route -end_incremental

# Detailed route
# As in the ECO, the incremental route gives up after 20 iterations. If it
# leaves violations, the wires of every net it names are destroyed too and
# the route runs once more. A route that stops on DRT-1231 (a pin without
# access point, on a net that was not touched) runs again once that net's
# wire is destroyed too.
set route_log [report_file clock_eco_route_$round.log]
for {set attempt 1} {1} {incr attempt} {
  stage_time "round $round detailed route, attempt $attempt"
  set failed [catch {
    tee -file $route_log [list detailed_route -droute_end_iter 20 \
      -output_drc [report_file clock_eco_drc.rpt] -verbose 1]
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
    fail "round $round detailed route: $message"
  }
  note "round $round detailed route stopped on DRT-1231, wires of [destroy_wires $nets] more nets destroyed"
}
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  set stream [open [report_file clock_eco_drc.rpt]]
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    set name [string map {\\ {}} $name]
    if {$name ni {VDD VSS}} {
      lappend nets $name
    }
  }
  close $stream
  global_route -start_incremental
  note "round $round detailed route left $violations violations,\
    wires of [destroy_wires [lsort -unique $nets]] named nets destroyed"
  global_route -end_incremental
  detailed_route -droute_end_iter 20 -output_drc [report_file clock_eco_drc.rpt] -verbose 1
  set violations [detailed_route_num_drvs]
}
note "round $round detailed route: $violations violations"

filler_placement $fill_cells
global_connect

# The database is written ahead of extraction, which drops the router's
# patches from it.
save_stage 8_clock_round${round}_routed.odb

# Fresh parasitics and timing
stage_time "round $round extraction"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/8_clock_round$round.spef
read_parasitics $build_dir/8_clock_round$round.spef
note [timing_line "round $round, extracted:"]
note [format "round %d, extracted: %d clock pins over %.0f ps at SS, worst %.1f ps" \
  $round [llength [slow_clock_pins]] $clock_slew_limit [worst_clock_slew]]
note [port_line "round $round, extracted:"]
set worst_crossing 0.0
foreach pin [get_pins -of_objects [get_nets stream_crossing_*] -filter "direction == input"] {
  set worst_crossing [expr {max($worst_crossing, [get_property $pin slew_max])}]
}
note [format "round %d, extracted: worst crossing load slew %.1f ps at SS" $round $worst_crossing]

close $summary
if {$violations > 0} {
  leave_miss 8_clock_round$round "clock ECO round $round: $violations routing violations"
}
file rename -force $build_dir/8_clock_round${round}_routed.odb $build_dir/8_clock_round$round.odb

# The stage's result is the last round's
if {$round == 2 || ([llength [slow_clock_pins]] == 0 && [llength [early_ports]] == 0)} {
  file copy -force $build_dir/8_clock_round$round.odb $build_dir/8_clock.odb
  file copy -force $build_dir/8_clock_round$round.spef $build_dir/8_clock.spef
}
stage_time done
