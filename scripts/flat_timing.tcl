# Flat timing of fortepiano_ifc and its four partition copies at one corner
# CORNER=SS|FF PARTITION_NETLIST=... TOP_NETLIST=... [PARTITION_SPEF=... TOP_SPEF=...] sta -no_init -exit scripts/flat_timing.tcl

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
# and the design is flat. Tap cells have no timing view and may link as black
# boxes.
run_clean "reading netlists" {
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design fortepiano_ifc
} {module TAPCELL_ASAP7_75t_[A-Z]+ not found}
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
  set ::clock_tree_built 1
  set before [unannotated_drivers]
  run_clean "reading $::env(TOP_SPEF)" {
    read_spef $::env(TOP_SPEF)
  }
  set after [unannotated_drivers]
  if {$after >= $before} {
    fail "flat_timing: $::env(TOP_SPEF) annotated no driver of the top"
  }
  foreach copy {0 1 2 3} {
    set before $after
    run_clean "reading $::env(PARTITION_SPEF) into u_carrier$copy" [list \
      read_spef -path u_carrier$copy $::env(PARTITION_SPEF)]
    set after [unannotated_drivers]
    if {$after >= $before} {
      fail "flat_timing: $::env(PARTITION_SPEF) annotated no driver in u_carrier$copy"
    }
  }
  puts "flat_timing: $after drivers left without parasitics"
}

# Modes
# Both modes share the session. The shift constraints replace the func ones
# name for name (clocks, port delays, case analysis on scan_en), and the
# exceptions they repeat are the same in both.
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_constraints sdc/fortepiano_ifc.sdc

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
  set unconstrained 0
  if {[string trim $text] ne ""} {
    if {![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> unconstrained]} {
      fail "flat_timing: cannot parse $unconstrained_file"
    }
  }

  set figures {}
  foreach {check side} {setup max hold min} {
    lappend figures \
      ${check}_wns [format %.1f [worst_slack -$side]] \
      ${check}_tns [format %.1f [total_negative_slack -$side]] \
      ${check}_violators [sta::endpoint_violation_count $side]
  }
  puts "TIMING $mode $corner $figures unconstrained $unconstrained"
}
