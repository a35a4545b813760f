# fortepiano_ifc clock trees, then setup repair at SS and hold repair at SS and FF

source flow/config.tcl
set ::env(SIGNOFF_MODE) merged

# Views
# The partition enters through its view with the tree folded in
# (flow/top/partition_view.py), so that its arcs start at its registers.
set view_dir $build_dir/partition
set_thread_count $threads
read_corner_libraries [dict create SS $view_dir/ifc_carrier_ss.lib FF $view_dir/ifc_carrier_ff.lib]
read_db $build_dir/4_scan_chains.odb
set_dont_use $repair_dont_use
read_constraints sdc/fortepiano_ifc.sdc
set_parasitic_model

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Partition insertion delay
# The view states it in the clock-tree-path arcs of clk.
proc view_insertion {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> value]} {
    fail "$file states no clock insertion delay"
  }
  return $value
}
set insertion_ss [view_insertion $view_dir/ifc_carrier_ss.lib]
set insertion_ff [view_insertion $view_dir/ifc_carrier_ff.lib]
puts "partition insertion: SS $insertion_ss ps, FF $insertion_ff ps"

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Root area
# The clock enters at mid-height on the east edge, beside the bank column, so
# the root's cells stand just west of the banks' halo.
set bank_west [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
    set bank_west [expr {min($bank_west, [[$inst getBBox] xMin])}]
  }
}
set root_x [expr {$bank_west - round(4.5 * $dbu)}]
set root_y [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] yCenter]
set row_height [expr {round(0.27 * $dbu)}]

# Carrier gates
# Each carrier gate, the inverter on its enable and the enable register move
# beside the root, so that the enable path is a short wire.
set carrier_gates {}
set enable_registers {}
set enable_loads {}
foreach inst [$block getInsts] {
  if {[string match {u_clock_ctrl.gen_carrier_gate*u_icg} [$inst getName]]} {
    lappend carrier_gates $inst
  }
}
if {[llength $carrier_gates] != 4} {
  fail "found [llength $carrier_gates] carrier gates, expected 4"
}
set offset 0
foreach gate $carrier_gates {
  set chain [list $gate]
  set cell [driver_of [[$gate findITerm ENA] getNet]]
  while {$cell ne "NULL" && ![is_register $cell] && [llength $chain] < 4} {
    lappend chain $cell
    set cell [driver_of [[$cell findITerm A] getNet]]
  }
  if {$cell eq "NULL" || ![is_register $cell]} {
    fail "no enable register found ahead of [$gate getName]"
  }
  set enable_input [$gate findITerm ENA]
  if {[llength $chain] > 1} {
    set enable_input [[lindex $chain 1] findITerm A]
  }
  lappend enable_loads $enable_input
  lappend chain $cell
  lappend enable_registers $cell
  foreach inst $chain {
    $inst setLocation [expr {$root_x - round(2 * $dbu)}] [expr {$root_y + $offset}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + $row_height}]
  }
}
detailed_placement
estimate_parasitics -placement

# Result bank clocks
# The tree builder puts macros on a tree of their own, which clocked the banks
# well before the registers around them. Their clock pins leave the tree here
# and join the register tree once it is built.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x34"} continue
  set pin [$inst findITerm clk]
  lappend banks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}

# Trees
# The partitions' clk pins count as sinks without insertion delay. The
# registers behind them are matched to the top's by the delay line below.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_$flavour \
  -buf_list [list BUFx4_ASAP7_75t_$flavour BUFx8_ASAP7_75t_$flavour] \
  -sink_clustering_enable \
  -balance_levels \
  -no_insertion_delay
set_propagated_clock [all_clocks]
repair_clock_nets
estimate_parasitics -placement

# Carrier gates at the root
# The tree builder moves each gate to its sinks, 245 um from the root for
# carriers 0 and 3, which left the enable path and the port net long. The
# gates go back beside the port, and their outputs are buffered instead.
set clock_net [[$block findBTerm clk] getNet]
set offset 0
foreach gate $carrier_gates {
  set pin [$gate findITerm CLK]
  if {[$pin getNet] ne $clock_net} {
    $pin disconnect
    $pin connect $clock_net
  }
  $gate setLocation [expr {$root_x - round(2 * $dbu)}] [expr {$root_y - round(1.08 * $dbu) - $offset}]
  $gate setPlacementStatus PLACED
  set offset [expr {$offset + $row_height}]
}
estimate_parasitics -placement
repair_clock_nets

# Delay lines
# Buffers go between a clock port's net and its tree, except for the loads
# in keep, until the mean arrival at the clock's registers (SS) is within
# half a stage of target. The stage delay is measured on the first buffer.
# Returns the line's nets from the port onwards.
set delay_cell BUFx4_ASAP7_75t_$flavour
proc add_delay_stages {port keep count x y} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  for {set i 0} {$i < $count} {incr i} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getInst] in $keep} continue
      lappend loads [pin_of $iterm]
    }
    set stage [incr ::delay_stages($port)]
    insert_buffer -buffer_cell $::delay_cell -load_pins $loads \
      -buffer_name ${port}_delay_$stage -net_name ${port}_delay_${stage}_net
    set inst [driver_of [[sta::sta_to_db_pin [lindex $loads 0]] getNet]]
    $inst setLocation $x [expr {$y - $stage * $::row_height}]
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -placement
  return [mean_clock_arrival $port SS]
}

proc build_delay_line {port keep target x y} {
  set ::delay_stages($port) 0
  estimate_parasitics -placement
  set start [mean_clock_arrival $port SS]
  set mean [add_delay_stages $port $keep 1 $x $y]
  set stage_delay [expr {$mean - $start}]
  for {set round 0} {$round < 10} {incr round} {
    if {$stage_delay <= 0} {
      fail "a delay stage on $port added [format %.1f $stage_delay] ps"
    }
    if {$mean >= $target - $stage_delay / 2} break
    set count [expr {max(1, int(0.7 * ($target - $mean) / $stage_delay))}]
    set last $mean
    set mean [add_delay_stages $port $keep $count $x $y]
    set stage_delay [expr {($mean - $last) / $count}]
  }
  puts [format "delay line %s: %d buffers of %.1f ps, register mean %.1f ps against %.1f ps" \
    $port $::delay_stages($port) $stage_delay $mean $target]
  if {abs($mean - $target) > $stage_delay} {
    fail "delay line $port ends [format %.1f [expr {$mean - $target}]] ps off its target"
  }

  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  while {1} {
    set next ""
    foreach iterm [[lindex $nets end] getITerms] {
      if {[string match ${port}_delay_* [[$iterm getInst] getName]] && ![$iterm isOutputSignal]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} break
    lappend nets $next
  }
  return $nets
}

proc partition_arrival {} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ifc_carrier"} {
      set total [expr {$total + [get_property [pin_of [$inst findITerm clk]] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

estimate_parasitics -placement
set partition_pin_ss [partition_arrival]
set clock_target [expr {$partition_pin_ss + $insertion_ss}]
set clock_line [build_delay_line clk $carrier_gates $clock_target $root_x $root_y]

# Enable registers
# A carrier gate is clocked at the root, and the top's registers a line later.
# Its enable register feeds the classifier and the register file too, so it
# stays on the register tree, and a copy of it clocked from the line's middle
# drives the gate alone. Both paths of the copy then get about half of the
# line's delay as margin. The copy holds the same data as its original, so
# its scan input takes its own D and it stays off the chains.
set gate_arrival [get_property [pin_of [[lindex $carrier_gates 0] findITerm CLK]] arrival_max_rise]
set middle_target [expr {($gate_arrival + $clock_target) / 2}]
set middle_net [lindex $clock_line 0]
foreach net $clock_line {
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  if {[get_property [pin_of [$driver findITerm Y]] arrival_max_rise] <= $middle_target} {
    set middle_net $net
  }
}
set copies {}
foreach register $enable_registers gate $carrier_gates {
  set name [string map {.u_icg .enable_copy} [$gate getName]]
  set copy [odb::dbInst_create $block [$register getMaster] $name]
  set data [[$register findITerm D] getNet]
  [$copy findITerm D] connect $data
  [$copy findITerm SI] connect $data
  [$copy findITerm SE] connect [[$register findITerm SE] getNet]
  [$copy findITerm CLK] connect $middle_net
  set output [odb::dbNet_create $block ${name}_qn]
  [$copy findITerm QN] connect $output
  set load [lindex $enable_loads [lsearch $enable_registers $register]]
  $load disconnect
  $load connect $output
  lassign [$register getLocation] x y
  $copy setLocation $x [expr {$y + $row_height}]
  $copy setPlacementStatus PLACED
  lappend copies $copy
}
global_connect
estimate_parasitics -placement
puts [format "enable copies on %s at %.1f ps, gates at %.1f ps" [$middle_net getName] \
  [get_property [pin_of [[lindex $copies 0] findITerm CLK]] arrival_max_rise] $gate_arrival]

# axi_clk
# Built to the insertion delay of clk at the top's registers, since the two
# clocks are timed as synchronous.
set axi_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
build_delay_line axi_clk {} [mean_clock_arrival clk SS] \
  [$axi_box xCenter] [expr {[$axi_box yMin] - round(3 * $dbu)}]

# Result banks on the register tree
# Each bank's clock pin joins the leaf net of its old clock's tree that is
# driven nearest to it, so it sees the arrival of the registers around it.
# The walk follows buffers only, never a clock gate.
proc tree_leaves {net} {
  set leaves {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[tree_leaves $output]
      }
    } elseif {[is_register $inst]} {
      set leaf 1
    }
  }
  if {$leaf} {
    lappend leaves $net
  }
  return $leaves
}

foreach entry $banks {
  lassign $entry bank_name net_name
  set bank [$block findInst $bank_name]
  set old_net [$block findNet $net_name]
  lassign [$bank getLocation] bank_x bank_y
  set best ""
  set best_distance 0
  foreach net [tree_leaves $old_net] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match clkbuf* [$driver getName]]} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $bank_x) + abs($y - $bank_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no leaf net of the register tree for [$bank getName]"
  }
  set pin [$bank findITerm clk]
  if {$pin eq "NULL"} {
    fail "$bank_name has no clk pin"
  }
  $pin connect $best
  puts "bank clock: $bank_name on [$best getName]"
}
estimate_parasitics -placement

# Port budgets
# The SDC counts them from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints sdc/fortepiano_ifc.sdc

# Balance
set balance [open [report_file cts_balance.txt] w]
foreach corner {SS FF} insertion [list $insertion_ss $insertion_ff] {
  puts $balance [format "%s: top registers clk %.1f ps, axi_clk %.1f ps" $corner \
    [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {ifc_carrier fakeram7_256x34}} continue
  set pin [pin_of [$inst findITerm clk]]
  puts $balance [format "%-36s clk pin early %.1f late %.1f ps" [$inst getName] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
puts $balance [format "partition registers at SS: pin %.1f + %.1f ps" [partition_arrival] $insertion_ss]
close $balance
report_clock_skew -digits 1 > [report_file cts_skew.rpt]
report_clock_latency -digits 1 > [report_file cts_latency.rpt]

# Legal placement of the trees
detailed_placement
estimate_parasitics -placement

# Adder outputs
# The kit's HAxp5 and FAx1 time SN from their own CON output, so the resizer
# takes SN for a load of the CON net and stops with ODB-1200 when it buffers
# that net for hold. Those nets keep their wiring during hold repair only,
# since setup repair stops with ODB-0372 on a marked net.
set adder_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^(HAxp5|FAx1)_} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CON] getNet]
  if {$net ne "NULL"} {
    lappend adder_nets [$net getName]
  }
}

# Repair
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100
if {[llength $adder_nets]} {
  set_dont_touch [get_nets $adder_nets]
}
# A hold repair that runs out of buffers stops with RSZ-0060. The stage goes
# on with what it repaired, so that the miss shows in its reports.
if {[catch {repair_timing -hold -hold_margin 10} message]} {
  puts "hold repair stopped: $message"
}
if {[llength $adder_nets]} {
  unset_dont_touch [get_nets $adder_nets]
}
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}
estimate_parasitics -placement

save_stage 5_cts.odb

# Reports
set summary [open [report_file cts_summary.txt] w]
foreach corner {SS FF} {
  puts $summary [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] \
    [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
set clock_buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]
      || [string match *_delay_* [$inst getName]]} {
    incr clock_buffers
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts $summary "clock buffers $clock_buffers, hold buffers $hold_buffers, instances [llength [$block getInsts]]"
close $summary
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  -corner SS -format full_clock_expanded > [report_file cts_setup.rpt]
report_checks -path_delay min -group_path_count 5 -digits 1 -corner FF \
  -format full_clock_expanded > [report_file cts_hold.rpt]
report_checks -path_delay max -corner SS -format full_clock_expanded -digits 1 \
  -to [pin_of [[lindex $carrier_gates 0] findITerm ENA]] > [report_file cts_carrier_gate.rpt]
