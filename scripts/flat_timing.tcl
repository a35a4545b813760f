# Flat timing of fortepiano_ifc and its four partition copies at one corner
# CORNER=SS|FF PARTITION_NETLIST=... TOP_NETLIST=... [PARTITION_SPEF="one, or one a copy" TOP_SPEF=...] [VIEW_PATHS=dir] sta -no_init -exit scripts/flat_timing.tcl

set ::env(LEVEL) fortepiano_ifc
source flow/config.tcl

foreach name {CORNER PARTITION_NETLIST TOP_NETLIST} {
  if {![info exists ::env($name)]} {
    fail "flat_timing: $name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  fail "flat_timing: unknown corner $corner"
}
set spef [expr {[info exists ::env(TOP_SPEF)] && [info exists ::env(PARTITION_SPEF)]}]

# Runs a script in the global scope and stops on an error or on any warning
# that does not match allowed, because OpenSTA links a missing module as a
# black box and drops a net it cannot find, and only warns.
proc run_clean {label script {allowed {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    fail "$label: $result"
  }
  foreach line [split $text "\n"] {
    if {[string match "Warning*" $line] && ($allowed eq "" || ![regexp $allowed $line])} {
      fail "$label: $line"
    }
  }
}

# Libraries
# The kit's suppression list calls OpenROAD's suppress_message, so its one
# entry (STA 1212, timing groups on output pins) is repeated here for sta.
suppress_msg 1212
foreach file [concat [cell_libraries $corner $repair_flavours] $macro_libraries] {
  read_liberty $file
}

# Netlists
# The partition is read first, so the top's four instances link to its module
# and the design is flat. Tap, filler and decap cells have no timing view and
# may link as black boxes.
run_clean "reading netlists" {
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design fortepiano_ifc
} {module (TAPCELL|FILLER|FILLERxp5|DECAPx[0-9]+)_ASAP7_75t_[A-Z]+ not found}
foreach copy {0 1 2 3} {
  set instance [get_cells -quiet u_carrier$copy]
  if {$instance eq ""} {
    fail "flat_timing: no instance u_carrier$copy in the top"
  }
  if {[get_property $instance ref_name] ne "ifc_carrier"
      || ![get_property $instance is_hierarchical]} {
    fail "flat_timing: u_carrier$copy is not a linked ifc_carrier"
  }
}

# Parasitics
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    fail "flat_timing: cannot parse the parasitic annotation report"
  }
  return $count
}

if {$spef} {
  set partition_spefs $::env(PARTITION_SPEF)
  if {[llength $partition_spefs] == 1} {
    set partition_spefs [lrepeat 4 $partition_spefs]
  } elseif {[llength $partition_spefs] != 4} {
    fail "flat_timing: PARTITION_SPEF names [llength $partition_spefs] files, expected 1 or 4"
  }
  set ::clock_tree_built 1
  set before [unannotated_drivers]
  run_clean "reading $::env(TOP_SPEF)" {
    read_spef $::env(TOP_SPEF)
  }
  set after [unannotated_drivers]
  if {$after >= $before} {
    fail "flat_timing: $::env(TOP_SPEF) annotated no driver of the top"
  }
  foreach copy {0 1 2 3} partition_spef $partition_spefs {
    set before $after
    run_clean "reading $partition_spef into u_carrier$copy" [list \
      read_spef -path u_carrier$copy $partition_spef]
    set after [unannotated_drivers]
    if {$after >= $before} {
      fail "flat_timing: $partition_spef annotated no driver in u_carrier$copy"
    }
    puts "PARASITICS u_carrier$copy $partition_spef"
  }
  puts "PARASITICS top $::env(TOP_SPEF)"
  puts "flat_timing: $after drivers left without parasitics"
}

# Scan enables of the flops
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*" *]
set flop_scan_enables [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
if {[llength $scan_flops] == 0 || [llength $flop_scan_enables] != [llength $scan_flops]} {
  fail "flat_timing: found [llength $scan_flops] scan flops and [llength $flop_scan_enables] of their SE pins"
}

proc find_pin_or_port {name} {
  if {[string first / $name] < 0} {
    set found [get_ports -quiet $name]
  } else {
    set found [get_pins -quiet $name]
  }
  if {[llength $found] != 1} {
    fail "flat_timing: no single pin or port $name"
  }
  return $found
}

proc compare_view_paths {file} {
  if {![file readable $file]} {
    fail "flat_timing: cannot read $file"
  }
  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  foreach line $lines {
    lassign [split $line \t] check set view_slack start end partition_pins
    set side [dict get {setup max hold min} $check]
    set selection {}
    if {[string first / $start] < 0} {
      lappend selection -from [find_pin_or_port $start]
    } elseif {![regexp {^u_carrier[0-3]/} $start]} {
      lappend selection -through [find_pin_or_port $start]
    }
    foreach name $partition_pins {
      lappend selection -through [find_pin_or_port $name]
    }
    if {![regexp {^u_carrier[0-3]/} $end]} {
      lappend selection -to [find_pin_or_port $end]
    }
    set ends [find_timing_paths -path_delay $side {*}$selection]
    if {[llength $ends] == 0} {
      fail "flat_timing: no flat path for $check from $start to $end"
    }
    set flat_slack [format %.1f [get_property [lindex $ends 0] slack]]
    puts "COMPARE $::corner $check $set $view_slack $flat_slack $start $end"
  }
}

# Modes
# Both modes share the session. The shift constraints replace the func ones
# name for name (clocks, port delays, case analysis on scan_en), and the
# exceptions they repeat are the same in both.
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_constraints sdc/fortepiano_ifc.sdc

  # OpenSTA passes no clock edge through an ICG whose SE is held at 1, so with
  # scan_en held at its port every register behind a gate lost its clock in
  # shift, and none of its SI paths was timed. The case analysis is moved to
  # the scan flops' SE pins, and the gates' SE then carries scan_en as a
  # timed signal.
  # scan_en itself changes only while the clocks are stopped, at least 20 ns
  # before the next edge (the integration notes' test protocol, asserted in
  # scripts/loc_tb.sv). Its paths into the gates' test enables are bounded at
  # that figure from its pin rather than timed against one shift period, and
  # they take no hold check.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $flop_scan_enables
    set_max_delay -ignore_clock_latency 20000 -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]

    # With SE high every scan flop loads SI, so its D pin captures nothing in
    # shift. The kit's scan flops check hold on D under any SE, and the D
    # paths are timed in func, which capture uses.
    set_false_path -hold -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
  }

  set paths [report_file flat_timing_${mode}_$corner.txt]
  report_checks -path_delay max -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $paths
  report_checks -path_delay min -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $paths

  set unconstrained_file [report_file flat_timing_${mode}_${corner}_unconstrained.txt]
  check_setup -verbose -unconstrained_endpoints > $unconstrained_file
  set handle [open $unconstrained_file]
  set text [read $handle]
  close $handle
  set listed 0
  if {[string trim $text] ne ""} {
    if {![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> listed]} {
      fail "flat_timing: cannot parse $unconstrained_file"
    }
  }

  # The resets' first synchronizer stages have no clocked path, only their
  # set_max_delay bound, and check_setup lists them too. An endpoint with a
  # finite slack is counted as bounded, every other one as unconstrained.
  set unconstrained 0
  set bounded 0
  foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      fail "flat_timing: $unconstrained_file lists $name, which is no pin or port"
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      incr bounded
    } else {
      incr unconstrained
    }
  }
  if {$bounded + $unconstrained != $listed} {
    fail "flat_timing: $unconstrained_file counts $listed endpoints but lists [expr {$bounded + $unconstrained}]"
  }

  set figures {}
  foreach {check side} {setup max hold min} {
    lappend figures \
      ${check}_wns [format %.1f [worst_slack -$side]] \
      ${check}_tns [format %.1f [total_negative_slack -$side]] \
      ${check}_violators [sta::endpoint_violation_count $side]
  }
  puts "TIMING $mode $corner $figures unconstrained $unconstrained bounded $bounded"
  if {$mode eq "shift"} {
    set settle [lindex [find_timing_paths -from [get_ports scan_en] -path_delay max -sort_by_slack] 0]
    if {$settle eq ""} {
      fail "flat_timing: no path from scan_en in shift"
    }
    puts [format "SCAN_EN %s arrival %.1f ps at %s, bound 20000 ps" $corner \
      [sta::time_sta_ui [$settle data_arrival_time]] [get_full_name [get_property $settle endpoint]]]
  }

  # Paths that scripts/view_timing.sh found on the partition's Liberty views,
  # timed here again through the same pins
  if {$mode eq "func" && [info exists ::env(VIEW_PATHS)]} {
    compare_view_paths $::env(VIEW_PATHS)/view_paths_$corner.tsv
  }
}
