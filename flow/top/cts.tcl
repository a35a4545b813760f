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

# Partition register mean
# The view writer states the mean of the partition's registers beside each
# view, counted from its clk pin midway between early and late arrival as the
# top's own mean is. The view's clock-tree-path arcs give only the earliest
# and latest register, whose midpoint stood 39.9 ps after the mean at SS.
proc view_register_mean {file} {
  set file [file rootname $file]_clock.txt
  if {[catch {open $file} handle]} {
    fail "no register mean beside the partition view: $handle"
  }
  set text [read $handle]
  close $handle
  if {![regexp {register mean ([-0-9.]+) ps} $text -> mean]} {
    fail "$file states no register mean"
  }
  return $mean
}
set register_mean_ss [view_register_mean $view_dir/ifc_carrier_ss.lib]
set register_mean_ff [view_register_mean $view_dir/ifc_carrier_ff.lib]
puts "partition register mean: SS $register_mean_ss ps, FF $register_mean_ff ps"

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

# Takes a buffer out and joins its loads to its input net
proc bypass_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# Clock branches
# A branch from a driver to a group of sinks gets a buffer at the sinks'
# centre, a repeater every span um on the way back, and one beside the
# driver. Returns the number of buffers.
proc buffer_branch {loads cell span prefix} {
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set xs {}
  set ys {}
  foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend xs [expr {$x / $units}]
    lappend ys [expr {$y / $units}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set driver [driver_of [[sta::sta_to_db_pin [lindex $loads 0]] getNet]]
  set box [$driver getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2 / $units}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2 / $units}]
  set count 0
  while {$count < 10} {
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    set buffer [driver_of [[sta::sta_to_db_pin [lindex $loads 0]] getNet]]
    incr count
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance < 2.0} break
    set step [expr {min(1.0, $span / $distance)}]
    set x [expr {$x + ($driver_x - $x) * $step}]
    set y [expr {$y + ($driver_y - $y) * $step}]
    set loads [list [pin_of [$buffer findITerm A]]]
  }
  return $count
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

# An ICGx1 is too weak for its own output wire. The gates of carriers 1
# and 2, 80 um from their partitions, were left without a buffer and drove
# their clk pins at 515 and 546 ps against 320 ps. Each gate's output now
# gets a branch of its own, with a buffer beside the gate, in place of the
# buffers that earlier repairs strung on it. Those had left the last 100 um
# of carrier 0's wire on one buffer (209 ps at TT).
set branch_span 60
foreach gate $carrier_gates {
  regexp {gate\\?\[(\d+)} [$gate getName] -> index
  set gated [[$gate findITerm GCLK] getNet]
  set net $gated
  set chain {}
  while {[llength [$net getITerms]] == 2} {
    set load ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set load [$iterm getInst]
      }
    }
    if {![string match BUF* [[$load getMaster] getName]]} break
    lappend chain $load
    set net [[$load findITerm Y] getNet]
  }
  foreach buffer $chain {
    bypass_buffer $buffer
  }
  estimate_parasitics -placement
  set loads {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [pin_of $iterm]
    }
  }
  set buffers [buffer_branch $loads BUFx8_ASAP7_75t_$flavour $branch_span clkbuf_carrier_gate$index]
  puts "carrier gate [$gate getName]: $buffers buffers on its output"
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
  set ::line_setup($port) [list $keep $x $y]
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
  set ::stage_delay($port) $stage_delay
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

# Mean of the partitions' clk pins at a corner, each midway between its
# early and late arrival. The pin is measured as the SDC's mean arrival
# measures a register, so the two levels are counted alike. Counted at its
# late arrival, the pin stood 19.5 ps after its midpoint at SS.
proc partition_arrival {corner} {
  sta::worst_slack -max
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "ifc_carrier"} continue
    set pin [pin_of [$inst findITerm clk]]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk $corner]} {
      fail "no $corner clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + [sta::time_sta_ui [dict get $arrivals clk $corner]]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Target of the top's registers at SS
# The detailed route added 29.5 ps to the top's register mean after the
# tree and 0.7 ps to the partitions' pins, so the top's registers are
# built that much ahead of the partitions' and meet them once routed.
set route_allowance 29
proc register_target {} {
  return [expr {[partition_arrival SS] + $::register_mean_ss - $::route_allowance}]
}

# Partition pins
# The carrier gates' output nets differ in length, and the partitions' clk
# pins came out from 227 to 317 ps at SS, so the partition reached first lost
# 90 ps on its stream inputs against the top's mean. Each early pin gets
# buffers of its own until it is within half a stage of the latest.
proc balance_partition_pins {rounds} {
  set block [ord::get_db_block]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ifc_carrier"} {
      lappend partitions $inst
    }
  }
  set count 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [lmap inst $partitions {get_property [pin_of [$inst findITerm clk]] arrival_max_rise}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts [format "partition pins, round %d: %s ps" $round [join [lmap value $arrivals {format %.1f $value}] {, }]]
    set early 0
    foreach inst $partitions arrival $arrivals {
      set deficit [expr {$latest - $arrival}]
      if {$deficit < 12.0} continue
      incr early
      set pin [$inst findITerm clk]
      set box [$pin getBBox]
      set buffers [expr {max(1, min(4, int($deficit / 30.0)))}]
      for {set i 0} {$i < $buffers} {incr i} {
        insert_buffer -buffer_cell $::delay_cell -load_pins [pin_of $pin] \
          -buffer_name clkbuf_partition_$count -net_name clkbuf_partition_net_$count
        set buffer [driver_of [$pin getNet]]
        $buffer setLocation [expr {[$box xMax] + round(3 * [$block getDbUnitsPerMicron])}] [$box yCenter]
        $buffer setPlacementStatus PLACED
        incr count
      }
    }
    if {$early == 0} break
  }
  estimate_parasitics -placement
  return $count
}
puts "partition pins: [balance_partition_pins 6] buffers"

# Register balance
# The tree builder leaves the registers outside the top's clock gates well
# ahead of those behind them (on this floorplan 715 to 730 ps against about
# 950 ps at SS). The scan chains run by location through both kinds, so a
# free flop shifted into a gated one, and hold repair ran out of buffers on
# those paths and on the functional paths between the two groups. The early
# registers of each clock net are therefore moved behind a chain of buffers
# of their own until they sit within balance_window ps of their clock's mean.
# A gate keeps its place when only part of its group is early. Where all the
# registers below a gate are early, the chain goes ahead of the gate instead.
# Below it, the chains had left the lookup request gate 257 ps ahead of the
# register mean, and its enable, which comes from a port with a budget
# counted from that mean, missed by 94 ps.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || $driver in $::carrier_gates} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Clock gate above a leaf net, through the tree's buffers
proc gate_above {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [expr {$driver in $::carrier_gates ? "NULL" : $driver}]
    }
    if {![string match BUF* $master]} {
      return "NULL"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

# Registers below a gate through buffers, none if anything else hangs there
proc gate_registers {gate} {
  set registers {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} continue
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[is_register $inst]} {
        lappend registers $inst
      } else {
        return {}
      }
    }
  }
  return $registers
}

# The chains toggle on every edge of their clock, and ahead of a gate or
# above a free register they go on toggling when every carrier sleeps: on the
# final top of 55ef61f, 340 of the 636 BUFx4 of the chains toggled in the
# idle load and took 0.93 mW of the top's 2.25 mW of clock power there. A
# buffer that drives one input of the chain or a gate's clock pin is
# therefore a BUFx2, and only the one that drives the registers stays a BUFx4.
set chain_cell BUFx2_ASAP7_75t_$flavour
proc chain_member {inst} {
  if {$inst eq "NULL" || ![string match clkbuf_balance_* [$inst getName]]} {
    return
  }
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 1} {
    $inst swapMaster [[ord::get_db] findMaster $::chain_cell]
  }
}

proc balance_registers {window rounds} {
  set block [ord::get_db_block]
  set registers {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set port [clock_port $inst]
    if {$port in {clk axi_clk}} {
      dict lappend registers $port $inst
    }
  }
  set count 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set early_total 0
    dict for {port members} $registers {
      set arrivals {}
      foreach inst $members {
        lappend arrivals [get_property [pin_of [$inst findITerm CLK]] arrival_max_rise]
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set groups {}
      foreach inst $members arrival $arrivals {
        if {$arrival < $mean - $window} {
          dict lappend groups [[$inst findITerm CLK] getNet] [list $inst $arrival]
        }
      }
      puts [format "register balance %s, round %d: %d registers, mean %.1f ps, from %.1f to %.1f ps, %d early on %d nets" \
        $port $round [llength $members] $mean [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals] [llength [concat {*}[dict values $groups]]] [dict size $groups]]

      # Gates whose registers are all early take the chain themselves.
      set early {}
      dict for {net group} $groups {
        foreach entry $group {
          dict set early [[lindex $entry 0] getName] [lindex $entry 1]
        }
      }
      set gates {}
      dict for {net group} $groups {
        set gate [gate_above $net]
        if {$gate eq "NULL" || [dict exists $gates [$gate getName]]} continue
        set below [gate_registers $gate]
        set sum 0.0
        foreach inst $below {
          if {![dict exists $early [$inst getName]]} {
            set below {}
            break
          }
          set sum [expr {$sum + [dict get $early [$inst getName]]}]
        }
        if {[llength $below]} {
          dict set gates [$gate getName] [expr {$mean - $sum / [llength $below]}]
        }
      }
      dict for {name deficit} $gates {
        set gate [$block findInst $name]
        # Below a gate of a small group the tree builder put two or three
        # levels of buffers. The first of them comes out, so that the chain
        # above the gate grows by that stage.
        set gated [[$gate findITerm GCLK] getNet]
        if {![dict exists $::delayed_gates $name] && [llength [gate_registers $gate]] <= 32
            && [llength [$gated getITerms]] == 2} {
          foreach iterm [$gated getITerms] {
            set load [$iterm getInst]
            if {![$iterm isOutputSignal] && [string match BUF* [[$load getMaster] getName]]
                && ![string match clkload* [$load getName]]} {
              bypass_buffer $load
              estimate_parasitics -placement
            }
          }
        }
        set pin [pin_of [$gate findITerm CLK]]
        lassign [$gate getLocation] x y
        for {set i 0} {$i < max(1, min(6, int($deficit / 30.0)))} {incr i} {
          insert_buffer -buffer_cell $::chain_cell -load_pins $pin \
            -buffer_name clkbuf_balance_$count -net_name clkbuf_balance_net_$count
          set buffer [driver_of [[$gate findITerm CLK] getNet]]
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          incr count
        }
        dict set ::delayed_gates $name 1
      }

      dict for {net group} $groups {
        set gate [gate_above $net]
        if {$gate ne "NULL" && [dict exists $gates [$gate getName]]} {
          incr early_total [llength $group]
          continue
        }
        set pins [lmap entry $group {pin_of [[lindex $entry 0] findITerm CLK]}]
        set deficit [expr {$mean - [tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
        set buffers [expr {max(1, min(6, int($deficit / 30.0)))}]
        set x 0
        set y 0
        foreach entry $group {
          lassign [[lindex $entry 0] getLocation] register_x register_y
          incr x $register_x
          incr y $register_y
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        for {set i 0} {$i < $buffers} {incr i} {
          set above [driver_of [[sta::sta_to_db_pin [lindex $pins 0]] getNet]]
          insert_buffer -buffer_cell $::delay_cell -load_pins $pins \
            -buffer_name clkbuf_balance_$count -net_name clkbuf_balance_net_$count
          set buffer [driver_of [[sta::sta_to_db_pin [lindex $pins 0]] getNet]]
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          chain_member $above
          incr count
        }
        incr early_total [llength $group]
      }
    }
    if {$early_total == 0} break
  }
  estimate_parasitics -placement
  return $count
}

set balance_window 30
set delayed_gates {}
puts "register balance: [balance_registers $balance_window 6] buffers, [dict size $delayed_gates] gates delayed with their groups"

estimate_parasitics -placement
set clock_target [register_target]
set clock_line [build_delay_line clk $carrier_gates $clock_target $root_x $root_y]

# Enable registers
# A carrier gate is clocked at the root, and the top's registers a line later.
# Its enable register feeds the classifier and the register file too, so it
# stays on the register tree, and a copy of it clocked from a tap of the line
# drives the gate alone. The copy holds the same data as its original, so its
# scan input takes its own D and it stays off the chains.
set gate_arrival [get_property [pin_of [[lindex $carrier_gates 0] findITerm CLK]] arrival_max_rise]
proc line_tap {line target} {
  set tap [lindex $line 0]
  foreach net $line {
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    if {[get_property [pin_of [$driver findITerm Y]] arrival_max_rise] <= $target} {
      set tap $net
    }
  }
  return $tap
}
set middle_net [line_tap $clock_line [expr {($gate_arrival + $clock_target) / 2}]]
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

# Copy clock tap
# The two paths of a copy share the line between the gates and the top's
# registers, but the path to the gate is a clock-to-output and a short wire,
# while the copy's data comes partly from the wake taps at the partitions'
# east edges. The copies therefore move down the line until the gates keep
# gate_margin ps of setup slack, and the wake path gets the rest. Started
# from the line's middle, the wake path had only half a period and missed
# by 270 ps.
proc worst_slack_to {pins} {
  set worst 1e30
  foreach path_end [find_timing_paths -to $pins -path_delay max \
      -group_path_count [llength $pins] -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}
set gate_margin 60
set gate_pins [lmap gate $carrier_gates {pin_of [$gate findITerm ENA]}]
set copy_pins [lmap copy $copies {pin_of [$copy findITerm D]}]
set copy_arrival [get_property [pin_of [[lindex $copies 0] findITerm CLK]] arrival_max_rise]
puts [format "enable copies at the middle, %.1f ps: slack at the gates %.1f ps, into the copies %.1f ps" \
  $copy_arrival [worst_slack_to $gate_pins] [worst_slack_to $copy_pins]]
# The register tree below the line is deep, so the tap can lie beyond the
# line's end. The copies then get a short line of their own from its end.
set copy_target [expr {$copy_arrival + [worst_slack_to $gate_pins] - $gate_margin}]
set tap_net [line_tap $clock_line $copy_target]
set copy_clock_pins [lmap copy $copies {pin_of [$copy findITerm CLK]}]
foreach copy $copies {
  set pin [$copy findITerm CLK]
  $pin disconnect
  $pin connect $tap_net
}
estimate_parasitics -placement
set copy_stages 0
set stage [expr {$::stage_delay(clk)}]
while {[get_property [lindex $copy_clock_pins 0] arrival_max_rise] < $copy_target - $stage / 2
       && $copy_stages < 20} {
  incr copy_stages
  insert_buffer -buffer_cell $delay_cell -load_pins $copy_clock_pins \
    -buffer_name clk_copy_delay_$copy_stages -net_name clk_copy_delay_${copy_stages}_net
  set inst [driver_of [[[lindex $copies 0] findITerm CLK] getNet]]
  lassign [[lindex $copies 0] getLocation] x y
  $inst setLocation $x [expr {$y + 2 * $row_height}]
  $inst setPlacementStatus PLACED
  estimate_parasitics -placement
}
puts [format "enable copies on %s and %d stages at %.1f ps, gates at %.1f ps: slack at the gates %.1f ps, into the copies %.1f ps" \
  [$tap_net getName] $copy_stages [get_property [lindex $copy_clock_pins 0] arrival_max_rise] \
  $gate_arrival [worst_slack_to $gate_pins] [worst_slack_to $copy_pins]]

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

# Legal placement of the trees
detailed_placement
estimate_parasitics -placement

# Line trim
# Legalization and the buffers on the carrier gates' outputs leave the
# partitions' pins earlier than when the line was sized (45 ps on the first
# tree), so stages nearest the port come out again until the top's registers
# are within half a stage of their target. axi_clk follows clk.
proc trim_line {port target} {
  set block [ord::get_db_block]
  set offset [expr {[mean_clock_arrival $port SS] - $target}]
  set count [expr {int(floor($offset / $::stage_delay($port) + 0.5))}]
  set removed 0
  while {$removed < $count && $::delay_stages($port) > 1} {
    set input [[$block findBTerm $port] getNet]
    set buffer "NULL"
    foreach iterm [$input getITerms] {
      if {![$iterm isOutputSignal] && [string match ${port}_delay_* [[$iterm getInst] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "NULL"} {
      fail "no stage of the $port line on its port net"
    }
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    foreach iterm [$output getITerms] {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
    incr ::delay_stages($port) -1
    incr removed
  }
  if {$count < 0} {
    lassign $::line_setup($port) keep x y
    add_delay_stages $port $keep [expr {-$count}] $x $y
    detailed_placement
  }
  estimate_parasitics -placement
  puts [format "line trim %s: %+d stages, register mean %.1f ps against %.1f ps" \
    $port [expr {$count < 0 ? -$count : -$removed}] [mean_clock_arrival $port SS] $target]
}
trim_line clk [register_target]
trim_line axi_clk [mean_clock_arrival clk SS]

# The trim moved the copies with the registers, so their own line is set
# again to leave the gates gate_margin ps of slack.
proc tune_copy_line {copies gate_pins margin} {
  set block [ord::get_db_block]
  set stage $::stage_delay(clk)
  set clock_pins [lmap copy $copies {pin_of [$copy findITerm CLK]}]
  for {set round 0} {$round < 20} {incr round} {
    set slack [worst_slack_to $gate_pins]
    if {$slack > $margin + $stage} {
      incr ::copy_stages
      insert_buffer -buffer_cell $::delay_cell -load_pins $clock_pins \
        -buffer_name clk_copy_delay_$::copy_stages -net_name clk_copy_delay_${::copy_stages}_net
      set buffer [driver_of [[[lindex $copies 0] findITerm CLK] getNet]]
      lassign [[lindex $copies 0] getLocation] x y
      $buffer setLocation $x [expr {$y + 2 * $::row_height}]
      $buffer setPlacementStatus PLACED
    } elseif {$slack < $margin - $stage / 2 && $::copy_stages > 0} {
      set output [[[lindex $copies 0] findITerm CLK] getNet]
      set buffer [driver_of $output]
      set input [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbNet_destroy $output
      incr ::copy_stages -1
    } else {
      break
    }
    estimate_parasitics -placement
  }
  puts [format "enable copies: %d stages of their own at %.1f ps, slack at the gates %.1f ps" \
    $::copy_stages [get_property [lindex $clock_pins 0] arrival_max_rise] [worst_slack_to $gate_pins]]
}
tune_copy_line $copies $gate_pins $gate_margin

# Lockup latches
# The latches behind each partition's scan_out come on the register tree
# from the scan stage. They move to the copies' tap, ahead of the registers,
# behind buffers of their own, so that a latch opens after the next flop's
# edge (shift hold) and as early as that allows, since func times its path
# to the next partition's scan_in at the core period through the partition
# view's scan_in arcs. They take the tap itself, never the end of the copies'
# own line: there they were clocked 120 ps after the registers and missed
# setup into the next partition by up to 158 ps.
set latch_pins {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $tap_net
    lappend latch_pins [pin_of $pin]
  }
}
if {[llength $latch_pins] != 32} {
  fail "found [llength $latch_pins] lockup latches, expected 32"
}
estimate_parasitics -placement
# The eight latches of a partition stand together at its scan_out pins, but
# the four groups span 430 um of the strip. On one buffer their clock slew
# reached 149 ps at TT against 60 ps, so each group gets a branch of its own.
foreach partition {u_carrier0 u_carrier1 u_carrier2 u_carrier3} {
  set group {}
  foreach pin $latch_pins {
    if {[string match scan_lockup_${partition}_* [get_full_name $pin]]} {
      lappend group $pin
    }
  }
  puts "lockup latches of $partition: [buffer_branch $group BUFx8_ASAP7_75t_$flavour $branch_span clkbuf_lockup_$partition] buffers"
}
estimate_parasitics -placement
puts [format "lockup latches at %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}[lmap pin $latch_pins {get_property $pin arrival_max_rise}]] \
  [tcl::mathfunc::max {*}[lmap pin $latch_pins {get_property $pin arrival_max_rise}]]]
detailed_placement
estimate_parasitics -placement

# Port registers
# Sign-off holds every register on a port path within 47 ps of the mean
# clock arrival. On the routed top align_tag_q[5] stood 70.7 ps from it. Each
# one is brought within 20 ps of the mean of all registers
# (flow/clock_balance.tcl). They are found with scan_en held at 0 as in func,
# since merged mode also counts the flops behind the scan inputs, and the
# partitions are left out.
source flow/clock_balance.tcl
set_case_analysis 0 [get_ports scan_en]
set port_cells {}
foreach cell [port_registers {clk axi_clk scan_en}] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend port_cells $cell
  }
}
unset_case_analysis [get_ports scan_en]
set port_buffers [balance_port_registers $port_cells BUFx2_ASAP7_75t_$flavour 20 20 8]
puts "port registers: [llength $port_cells], $port_buffers clock buffers added"

# The AXI4-Lite address and data registers stand behind clock gates and came
# out 52 to 55 ps after the mean at global route, with no delay buffer of
# the tree on their path. Such a gate takes its clock from one buffer
# further up the tree, as long as none of its registers turns early.
proc pull_late_gates {registers window rounds} {
  set pulled 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set mean [register_mean]
    set gates {}
    foreach cell $registers arrival [port_arrivals $registers] {
      if {$arrival <= $mean + $window} continue
      set gate [gate_above [[sta::sta_to_db_pin [clock_pin_of $cell]] getNet]]
      if {$gate ne "NULL"} {
        dict set gates [$gate getName] $gate
      }
    }
    set changed 0
    dict for {name gate} $gates {
      set clock_input [$gate findITerm CLK]
      set driver [driver_of [$clock_input getNet]]
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
      set stage [expr {[get_property [pin_of [$driver findITerm Y]] arrival_max_rise]
                       - [get_property [pin_of [$driver findITerm A]] arrival_max_rise]}]
      set below [gate_registers $gate]
      if {![llength $below]} continue
      set earliest [tcl::mathfunc::min {*}[port_arrivals [lmap inst $below {get_cells [$inst getName]}]]]
      if {$earliest - $stage < $mean - $window} continue
      set parent [[$driver findITerm A] getNet]
      $clock_input disconnect
      $clock_input connect $parent
      set output [[$driver findITerm Y] getNet]
      if {[llength [$output getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $output
      }
      incr pulled
      incr changed
    }
    if {!$changed} break
  }
  estimate_parasitics -placement
  return $pulled
}
puts "late gates: [pull_late_gates $port_cells 20 4] moved up the tree"
detailed_placement
estimate_parasitics -placement
read_constraints sdc/fortepiano_ifc.sdc

# Wide leaves
# Beside the latches and the carrier gates, 128 clock pins were over 60 ps at
# TT on the routed top, most of them on tree leaves of the strip whose
# registers spread over 40 um and more. Such leaves are cut as in the
# partition (flow/clock_balance.tcl), before and after legalization. Cut
# ahead of the register balance, their new buffers loaded the level above
# with up to 24 pins, and the register that the port budgets count from came
# out 220 ps late.
split_wide_leaves BUFx8_ASAP7_75t_$flavour 35 25 leafsplit
detailed_placement
split_wide_leaves BUFx8_ASAP7_75t_$flavour 35 25 legalsplit

# Chain buffers that the cuts loaded
# A chain buffer built as a BUFx2 for one load can take the cuts' new buffers
# on its net. On the first build with BUFx2 chains three did, one of them
# with four loads and 91.5 ps of slew at SS; it clocked lu_ready 160 ps after
# the register behind it, and that path left the ECO 22 ps short. Such a
# buffer goes back to a BUFx4.
set restored 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_balance_* [$inst getName]] || [[$inst getMaster] getName] ne $chain_cell} {
    continue
  }
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads > 1} {
    $inst swapMaster [[ord::get_db] findMaster $delay_cell]
    incr restored
  }
}
puts "chain buffers with more than one load, back to $delay_cell: $restored"
detailed_placement
estimate_parasitics -placement

# Balance
set balance [open [report_file cts_balance.txt] w]
foreach corner {SS FF} {
  puts $balance [format "%s: top registers clk %.1f ps, axi_clk %.1f ps" $corner \
    [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {ifc_carrier fakeram7_256x34}} continue
  set pin [pin_of [$inst findITerm clk]]
  puts $balance [format "%-36s clk pin early %.1f late %.1f ps" [$inst getName] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
foreach corner {SS FF} mean [list $register_mean_ss $register_mean_ff] {
  set pin [partition_arrival $corner]
  puts $balance [format "%s: partition registers at pin %.1f + mean %.1f = %.1f ps, top registers %+.1f ps from them" \
    $corner $pin $mean [expr {$pin + $mean}] [expr {[mean_clock_arrival clk $corner] - $pin - $mean}]]
}
puts $balance [format "SS target: %.1f ps, %.0f ps ahead of the partitions' registers for the route" \
  [register_target] $route_allowance]
close $balance
report_clock_skew -digits 1 > [report_file cts_skew.rpt]
report_clock_latency -digits 1 > [report_file cts_latency.rpt]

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

# Hold across the partition edges
source flow/top/hold_margin.tcl
set_partition_hold_margin

# Repair
# Every chain's top part runs from the south edge to its band and back, and
# the wake taps' data crosses half the strip, in wires of up to 450 um. An
# output port has no slew limit, so repair_design left the scan_out wires
# with one buffer at the flop (712 ps of wire, 257 ps short). It now splits
# every wire longer than max_wire_length um.
set max_wire_length 80
# The scan enable pins reached 337 ps at FF on the routed top against 320 ps,
# a third more than global routing had estimated, so repair keeps slews 30%
# short of the limit.
set slew_margin 30
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin
# A pin swap on a gate that a stream crossing drives would move the crossing
# to another pin, which its dont_touch refuses (ODB-0372), so pins are not
# swapped here.
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_pin_swap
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
