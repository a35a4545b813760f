# Setup fixes on a fresh load of a level's ECO database
#
# The ECO judges its swaps in the session that made them. On the partition of
# run record 25 it read +8.6 ps of setup at SS after its leakage recovery,
# while the same database loaded afresh, and sign-off, read -6.8 ps on two
# endpoints. The cause in the timer was not found. This step loads the
# database afresh and moves cells of each failing setup path one flavour
# faster. Run again with ECO_FRESH_CHECK=1 it loads the result afresh once
# more and lists any setup or hold miss (flow/misses.tcl), which
# sign-off then judges.

source flow/config.tcl
source flow/misses.tcl
set ::clock_tree_built 1
set stage $::env(STAGE)
load_stage_corners $stage.odb
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/$stage.spef
}
read_constraints sdc/$level.sdc

proc path_slack {path_end} {
  return [sta::time_sta_ui [$path_end slack]]
}
proc worst {delay corner} {
  return [path_slack [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]]
}
proc timing_line {} {
  return [format "SS: setup %.1f ps, hold %.1f ps; FF: setup %.1f ps, hold %.1f ps" \
    [worst max SS] [worst min SS] [worst max FF] [worst min FF]]
}

set summary [open [report_file eco_fresh.txt] a]
proc note {line} {
  puts $::summary $line
  flush $::summary
  puts $line
}

# Check
if {[info exists ::env(ECO_FRESH_CHECK)] && $::env(ECO_FRESH_CHECK)} {
  clear_misses ${stage}_fresh
  note "$stage loaded afresh: [timing_line]"
  foreach corner {SS FF} {
    foreach delay {max min} {
      set slack [worst $delay $corner]
      if {$slack < 0.0} {
        leave_miss ${stage}_fresh [format "%s misses %s at %s when loaded afresh: %.1f ps" $stage \
          [dict get {max setup min hold} $delay] $corner $slack]
      }
    }
  }
  exit
}

# Fixes
# Setup is taken to 3 ps at SS. A swap that leaves its cell under 6 ps of
# hold at FF, or under its hold before, is taken back.
set setup_goal 3.0
set hold_floor 6.0
set faster {R L L SL}
note "$stage loaded afresh: [timing_line]"

proc cell_hold {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc pin_arrival {pin} {
  set arrivals {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_max_$edge]
    if {[string is double -strict $value]} {
      lappend arrivals $value
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [tcl::mathfunc::max {*}$arrivals]
}

# Cells of a path that have a faster flavour, longest delay first
proc faster_cells {path_end} {
  set cells {}
  set previous ""
  set previous_arrival ""
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[get_property $pin is_port]} {
      set previous ""
      continue
    }
    set cell [$pin instance]
    set arrival [pin_arrival $pin]
    if {[get_property $pin direction] eq "output" && $cell eq $previous
        && $arrival ne "" && $previous_arrival ne ""} {
      set inst [sta::sta_to_db_inst $cell]
      set name [[$inst getMaster] getName]
      if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem flavour] && ![string match ICG* $name]} {
        set master [[ord::get_db] findMaster $stem[dict get $::faster $flavour]]
        if {$master ne "NULL"} {
          lappend cells [list $inst $cell $master [expr {$arrival - $previous_arrival}]]
        }
      }
    }
    set previous $cell
    set previous_arrival $arrival
  }
  return [lsort -real -decreasing -index 3 $cells]
}

set tried [dict create]
set kept 0
for {set step 0} {$step < 200} {incr step} {
  set path_end [lindex [find_timing_paths -path_delay max -corner SS -sort_by_slack] 0]
  if {[path_slack $path_end] >= $setup_goal} break
  set candidate ""
  foreach entry [faster_cells $path_end] {
    if {![dict exists $tried [[lindex $entry 0] getName]]} {
      set candidate $entry
      break
    }
  }
  if {$candidate eq ""} {
    note [format "no faster cell left on the path to %s at %.1f ps" \
      [get_full_name [[$path_end path] pin]] [path_slack $path_end]]
    break
  }
  lassign $candidate inst cell master
  set name [$inst getName]
  dict set tried $name 1
  set before [cell_hold $cell]
  set old [$inst getMaster]
  $inst swapMaster $master
  if {[cell_hold $cell] < min($hold_floor, $before)} {
    $inst swapMaster $old
    continue
  }
  note "$name [$old getName] [$master getName]"
  incr kept
}
note "$kept cells faster: [timing_line]"
close $summary
save_stage $stage.odb
