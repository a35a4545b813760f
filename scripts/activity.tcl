# Level sessions for power: views, parasitics and bench activity
# Sourced by summed_drop.tcl after flow/config.tcl.

# Drivers without parasitics
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    fail "cannot parse the parasitic annotation report"
  }
  return $count
}

# Views and parasitics
# The final databases come with their SPEF, named in PARASITICS. Without one,
# the wires are estimated from the placement, and every figure is an estimate.
proc load_power_level {database} {
  if {![file readable $database]} {
    fail "cannot read $database"
  }
  read_kit_libraries SS
  if {$::level eq "fortepiano_ifc"} {
    if {![info exists ::env(PARTITION_LIBERTY)] || ![file readable $::env(PARTITION_LIBERTY)]} {
      fail "the top needs the partition's SS view in PARTITION_LIBERTY"
    }
    read_liberty $::env(PARTITION_LIBERTY)
  }
  read_db $database
  set spef ""
  if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne ""} {
    set spef $::env(PARASITICS)
    if {![file readable $spef]} {
      fail "cannot read $spef"
    }
    set ::clock_tree_built 1
  }
  read_constraints sdc/$::level.sdc
  set_parasitic_model
  if {$spef ne ""} {
    set before [unannotated_drivers]
    read_spef $spef
    set after [unannotated_drivers]
    if {$after >= $before} {
      fail "$spef annotated no driver of $::level"
    }
    set ::parasitics "SPEF $spef, $after drivers left without parasitics"
  } else {
    estimate_parasitics -placement
    set ::parasitics "placement estimate"
  }
  puts "PARASITICS $::level $::parasitics"
  set ::block [ord::get_db_block]
  set ::flops {}
  foreach inst [$::block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend ::flops $inst
    }
  }
}

# The database keeps brackets in instance names escaped, so the name works
# as a get_pins pattern as it is.
proc sta_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc read_table {file} {
  set table [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 3} {
      fail "$file: cannot parse \"$line\""
    }
    dict set table [lindex $line 0] [lrange $line 1 2]
  }
  close $handle
  return $table
}

# Registers
# A flop keeps its register's name with a cell suffix (acc_data[0]$_DFF_P_),
# so it takes that register's simulated activity on its output. Array bits
# are found by their flat position, because synthesis may have stored the
# array in wider rows (entry[1][100] is element 5, bit 4).
# The kit's flops have QN only, hence the inverted duty.
proc annotate_flops {table} {
  set registers {}
  foreach flop $::flops {
    set name [string map {\\[ [ \\] ]} [$flop getName]]
    set register [regsub {\$_[A-Z0-9_]+_$} $name ""]
    if {$register ne $name} {
      lappend registers $flop $register
    }
  }

  # Row width of each array that synthesis stored in rows
  set row_width [dict create]
  foreach {flop register} $registers {
    if {[regexp {^(.*)\[(\d+)\]\[(\d+)\]$} $register -> base row bit]} {
      if {![dict exists $row_width $base] || [dict get $row_width $base] <= $bit} {
        dict set row_width $base [expr {$bit + 1}]
      }
    }
  }

  set count 0
  foreach {flop register} $registers {
    set flat {}
    if {[regexp {^(.*)\[(\d+)\]\[(\d+)\]$} $register -> base row bit]} {
      set flat "$base#[expr {$row * [dict get $row_width $base] + $bit}]"
    } elseif {[regexp {^(.*)\[(\d+)\]$} $register -> base bit]} {
      set flat "$base#$bit"
    }
    if {[dict exists $table $flat]} {
      set register $flat
    } elseif {![dict exists $table $register]} {
      continue
    }
    lassign [dict get $table $register] activity duty
    set output [$flop findITerm QN]
    if {$output eq "NULL"} {
      set output [$flop findITerm Q]
    } else {
      set duty [expr {1.0 - $duty}]
    }
    set pin [sta_pin $output]
    if {$pin ne ""} {
      set_power_activity -pins $pin -activity $activity -duty $duty
      incr count
    }
  }
  return $count
}

# Named nets
# Nets that kept an RTL name are annotated at their driver. The rest of the
# logic takes activity propagated from the registers, ports and these nets.
proc annotate_nets {table} {
  set count 0
  dict for {name entry} $table {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    lassign $entry activity duty
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] || [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set pin [sta_pin $iterm]
      if {$pin ne ""} {
        set_power_activity -pins $pin -activity $activity -duty $duty
        incr count
      }
    }
  }
  return $count
}

# Standard cells only
# design_power gives internal, switching, leakage and total for the whole
# design and then for the groups. The macro group holds the SRAMs and, at the
# top, the partitions' black boxes, so it is taken off.
proc standard_cell_power {} {
  set power [sta::design_power [sta::cmd_scene]]
  set macro [lrange $power 16 19]
  set result {}
  foreach total [lrange $power 0 3] part $macro {
    lappend result [expr {($total - $part) * 1e3}]
  }
  return $result
}


# Activity of one bench run
# Ports come from the VCD, registers and named nets from the run's table, and
# the rest of the logic takes activity propagated from them.
proc annotate_run {label vcd scope table} {
  foreach file [list $vcd $table] {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }
  sta::redirect_string_begin
  read_vcd -scope $scope $vcd
  set vcd_log [sta::redirect_string_end]
  if {![regexp {Annotated (\d+) pin activities} $vcd_log -> ports]} {
    fail "$label $scope: no annotation count from read_vcd"
  }
  if {$ports == 0} {
    fail "$label $scope: read_vcd annotated no pin"
  }
  set activities [read_table $table]
  set registers [annotate_flops $activities]
  set nets [annotate_nets $activities]
  if {$registers == 0} {
    fail "$label $scope: no flop found its register in $table"
  }
  return [list $ports $registers $nets]
}
