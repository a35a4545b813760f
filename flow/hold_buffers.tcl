# Delay buffers at single hold endpoints, for flow/eco.tcl
#
# repair_timing -hold can leave a few endpoints. Each gets an RVT delay
# buffer, up to four, while the setup slack of every path through the
# buffered pin stays at the setup margin. The buffer goes before the last
# load pin on the endpoint's worst hold path that may take one: the endpoint
# itself, unless its net or its cell is kept (dont_touch), as on the top's
# stream crossings, whose wires the placement drew and which refuse a buffer
# (RSZ-3017). Behind a crossing that pin is the port buffer's input, so the
# delay also reaches the partition and the other crossing, which the setup
# guard through that pin covers. An endpoint with no such pin, or whose
# insertion the tool refuses, keeps its slack, and its line says so.

proc hold_path_slack {path_end} {
  return [sta::time_sta_ui [$path_end slack]]
}

proc is_kept_pin {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" || [$net isDoNotTouch] || [[$iterm getInst] isDoNotTouch]}]
}

# Cells where a data path starts: registers, latches, clock gates and the
# partitions
proc starts_paths {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)} [$master getName]]}]
}

# The pin to buffer before, from the endpoint back along the path to its
# start, or "". The path lists its pins from the endpoint back, through the
# data path and then the launch clock's.
proc hold_buffer_pin {path_end} {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_port]} break
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} break
    if {[get_property $pin direction] ne "input"} {
      if {[starts_paths [$iterm getInst]]} break
      continue
    }
    if {![is_kept_pin $iterm]} {
      return $pin
    }
  }
  return ""
}

# Worst setup slack of the paths through a pin, or to it if it ends them
proc setup_through {pin endpoint} {
  if {$pin eq $endpoint} {
    set path_end [lindex [find_timing_paths -path_delay max -to $pin] 0]
  } else {
    set path_end [lindex [find_timing_paths -path_delay max -through $pin] 0]
  }
  if {$path_end eq ""} {
    return 1e30
  }
  return [hold_path_slack $path_end]
}

# Buffers each named endpoint at one corner up to the hold margin. Buffer
# and net names count on from the index named by counter, and each
# endpoint's line goes to the command named by report.
proc hold_delay_buffers {names corner hold_margin setup_margin delay_cell counter report} {
  upvar #0 $counter index
  foreach name $names {
    set pin [get_pins $name]
    set where ""
    for {set step 0} {$step < 4} {incr step} {
      set path_end [lindex [find_timing_paths -path_delay min -corner $corner -to $pin] 0]
      if {[hold_path_slack $path_end] >= $hold_margin} break
      set target [hold_buffer_pin $path_end]
      if {$target eq ""} {
        set where ", no pin on its path may take a buffer"
        break
      }
      if {$target ne $pin} {
        set where ", buffered before [get_full_name $target]"
      }
      if {[setup_through $target $pin] < $setup_margin} break
      set net [get_nets -of_objects $target]
      if {[catch {insert_buffer -buffer_cell $delay_cell -net $net -load_pins $target \
          -buffer_name eco_hold_$index -net_name eco_hold_net_$index} message]} {
        set where ", the tool refused a buffer before [get_full_name $target]: $message"
        break
      }
      incr index
    }
    {*}$report [format "hold: %s at %s %.1f ps%s" $name $corner [hold_path_slack \
      [lindex [find_timing_paths -path_delay min -corner $corner -to $pin] 0]] $where]
  }
}
