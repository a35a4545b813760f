# Clock arrival at the port registers
#
# Sign-off wants every register on a port path within 5% of the period of the
# mean clock arrival at those registers, at every corner. The tree builder
# leaves a few of them early: on the partition's first tree, two clock gates
# whose enables come from ports arrived 95 and 120 ps before the mean of 680 ps,
# and the chains' first and last flops 55 to 80 ps before it, while the other
# 340 sat within 40 ps. These procedures find the port registers as sign-off
# does (endpoints of paths from the data inputs, startpoints of paths to the
# outputs) and delay the early ones by buffers on their own clock pins.
# Clock gates are left out: a buffer ahead of a gate delays its whole group,
# and the gate itself is clocked a gate delay and a subtree before its flops.

proc clock_pin_of {cell} {
  foreach name {CLK clk} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin ne ""} {
      return $pin
    }
  }
  return ""
}

# Registers on port paths. static_ports are left out: the clocks, and inputs
# that case analysis holds in every sign-off mode.
proc port_registers {static_ports} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $static_ports} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach path_end [find_timing_paths -from $inputs -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {![get_property $pin is_port]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path_end startpoint]
    if {![get_property $pin is_port]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set cells {}
  foreach name [dict keys $registers] {
    set cell [get_cells $name]
    if {[clock_pin_of $cell] eq ""} continue
    if {[string match ICG* [get_property $cell ref_name]]} continue
    lappend cells $cell
  }
  return $cells
}

# Mean, earliest and latest arrival (ps, slow corner) and the early registers.
proc port_arrivals {registers window} {
  set arrivals {}
  foreach cell $registers {
    lappend arrivals [get_property [clock_pin_of $cell] arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set early {}
  foreach cell $registers arrival $arrivals {
    if {$arrival < $mean - $window} {
      lappend early $cell [expr {$mean - $arrival}]
    }
  }
  return [list $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $early]
}

# Delays each register that arrives more than window ps before the mean by
# buffers on its clock pin, one to three a round, until none is early.
proc balance_port_registers {registers buffer_cell step window rounds} {
  set count 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    lassign [port_arrivals $registers $window] mean earliest latest early
    puts [format "port registers, round %d: %d registers, mean %.1f ps, from %.1f to %.1f ps, %d early" \
      $round [llength $registers] $mean $earliest $latest [expr {[llength $early] / 2}]]
    if {![llength $early]} {
      return $count
    }
    foreach {cell deficit} $early {
      set buffers [expr {min(3, max(1, int($deficit / $step)))}]
      for {set i 0} {$i < $buffers} {incr i} {
        insert_buffer -buffer_cell $buffer_cell -load_pins [clock_pin_of $cell] \
          -buffer_name portskew_$count -net_name portskew_net_$count
        incr count
      }
    }
  }
  estimate_parasitics -placement
  lassign [port_arrivals $registers $window] mean earliest latest early
  puts [format "port registers, last: mean %.1f ps, from %.1f to %.1f ps, %d early" \
    $mean $earliest $latest [expr {[llength $early] / 2}]]
  return $count
}
