# Liberty view of a block with early and late clock-to-output arcs and derated checks

# write_timing_model times the block without its derates and in the late
# analysis only, and the top derates the view's delay arcs but not its checks.
# So the model is written first and then reworked from the block's own early,
# late and derated timing, over the slews that the top brings to its pins.
proc write_timing_view {library cell file} {
  set clocks [all_clocks]
  if {[llength $clocks] != 1} {
    fail "write_timing_view: expected one clock, found [llength $clocks]"
  }
  set clock [lindex $clocks 0]
  set clock_pins [get_ports [lmap source [get_property $clock sources] {get_full_name $source}]]
  set period [get_property $clock period]
  set inputs [all_inputs -no_clocks]
  set clock_slews {0 40 80 160}
  set data_slews {0 40 80 160 320}

  # Register mean
  # The view's clock-tree-path arcs give only the earliest and latest
  # register, and their midpoint lay 40 ps after the mean on the noise-test
  # layout. The top balances its registers to the mean, so the mean is
  # written beside the view, counted from the pin as the top counts its own.
  set mean [mean_clock_arrival $clock]
  if {$mean <= 0} {
    fail "write_timing_view: [get_name $clock] has no register mean, so its tree is not propagated"
  }
  set handle [open [file rootname $file]_clock.txt w]
  puts $handle [format "%s register mean %.2f ps" [get_name $clock] $mean]
  close $handle
  puts [format "timing view: %s register mean %.1f ps" [get_name $clock] $mean]

  # Input checks, derated
  # The view's check arcs take no derate at the top, so each margin is read
  # from the block's own slack with the derates on. The ports are timed from
  # the ideal clock edge and without uncertainty, as the top adds its own.
  # Clock and data paths are apart inside the block, so one sweep of each
  # slew gives the whole table.
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
  set_input_delay 0 -clock $clock $inputs
  set margins {}
  foreach slew $data_slews {
    set_input_transition $slew $inputs
    view_margins margins $inputs $period data
  }
  set_input_transition 0 $inputs
  foreach slew $clock_slews {
    set_input_transition $slew $clock_pins
    view_margins margins $inputs $period clock
  }
  set_input_transition 0 $clock_pins
  unset_input_delay -clock $clock $inputs

  # Input loads
  # The model gives each input the load of its late analysis only, and a top
  # driver timed early would then drive the larger pin capacitances.
  set loads {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      dict set loads $name [lmap side {min max} {
        sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] $side]
      }]
    }
  }

  write_timing_model -library_name $library -cell_name $cell $file.model
  set model [view_model_at_own_load $file.model]

  # Clocked outputs, underived
  # The top derates these arcs itself, so they are read without the block's
  # derates, and at the port's own load as in the model. The slews are the
  # port's, which the block's wire can make much slower than its driver's.
  unset_timing_derate
  set outputs [all_outputs]
  set arcs {}
  foreach slew $clock_slews {
    set_input_transition $slew $clock_pins
    view_arrivals arcs $outputs
  }
  set_input_transition 0 $clock_pins

  # The model's late arc at the port's own load must be the arrival read
  # here, or the early arcs would stand on another base.
  set worst 0.0
  dict for {name tables} $model {
    foreach rf {rise fall} {
      set key [list $name late cell_$rf]
      if {[dict exists $tables cell_$rf] && [dict exists $arcs $key]} {
        set error [expr {[lindex [dict get $arcs $key] 0] - [dict get $tables cell_$rf]}]
        set worst [expr {max($worst, abs($error))}]
      }
    }
  }
  puts [format "timing view: late arcs within %.2f ps of the block's arrival" $worst]
  if {[dict size $arcs] == 0 || $worst > 1.0} {
    fail "write_timing_view: the model's arcs differ from the block's late arrival by $worst ps"
  }

  view_patch $file.model $file [get_name $clock] $clock_slews $data_slews $model $arcs $margins $loads
  file delete $file.model
  set clocked [lsort -unique [lmap key [dict keys $arcs] {lindex $key 0}]]
  set checked [lsort -unique [lmap key [dict keys $margins] {lindex $key 0}]]
  puts "timing view: [llength $clocked] clocked outputs with an early arc, [llength $checked] inputs with derated checks, [dict size $loads] inputs with early loads"
}

proc view_time {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# Appends each input's setup and hold margin to margins {port check rf sweep}
proc view_margins {variable inputs period sweep} {
  upvar $variable margins
  sta::find_timing -full_update
  foreach port $inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set setup [get_property $port slack_max_$rf]
      set hold [get_property $port slack_min_$rf]
      if {[view_time $setup]} {
        dict lappend margins [list $name setup_rising $rf $sweep] [expr {$period - $setup}]
      }
      if {[view_time $hold]} {
        dict lappend margins [list $name hold_rising $rf $sweep] [expr {-$hold}]
      }
    }
  }
}

# Appends each clocked output's late and early arrival and slew to arcs
# {port late|early table}
proc view_arrivals {variable outputs} {
  upvar $variable arcs
  sta::find_timing -full_update
  foreach port $outputs {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    foreach rf {rise fall} {
      foreach {arc side} {late max early min} {
        set arrival [get_property $pin arrival_${side}_$rf]
        if {[view_time $arrival]} {
          dict lappend arcs [list $name $arc cell_$rf] $arrival
          dict lappend arcs [list $name $arc ${rf}_transition] [get_property $pin slew_${side}_$rf]
        }
      }
    }
  }
}

proc view_numbers {line} {
  regexp {\("(.*)"\)} $line -> text
  return [lmap value [split $text ,] {string trim $value}]
}

proc view_list {values} {
  return "\"[join [lmap value $values {format %.5f $value}] {, }]\""
}

# {pin {capacitance cell_rise cell_fall rise_transition fall_transition}}:
# each clocked output's capacitance and its tables read linearly there
proc view_model_at_own_load {model} {
  set handle [open $model]
  set found {}
  set pin ""
  set load ""
  set table ""
  set index {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
      set load ""
    } elseif {[regexp {^\s*capacitance : ([-0-9.e]+);} $line -> value]} {
      set load $value
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
      set index {}
    } elseif {[regexp {^\s*index_1\(} $line]} {
      set index [view_numbers $line]
    } elseif {[regexp {^\s*values\(} $line] && $table ne "" && $load ne "" && [llength $index] > 1} {
      set values [view_numbers $line]
      set last [expr {[llength $index] - 2}]
      for {set i 0} {$i < $last && $load > [lindex $index $i+1]} {incr i} {}
      lassign [lrange $index $i $i+1] x0 x1
      lassign [lrange $values $i $i+1] y0 y1
      dict set found $pin capacitance $load
      dict set found $pin $table [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
      set table ""
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line]} {
      set table ""
    }
  }
  close $handle
  return $found
}

# Copies the model with each clocked output's arc written as a late and an
# early one, and each input check set to its derated margins, all as tables
# over the slews
proc view_patch {model file clock clock_slews data_slews own arcs margins loads} {
  set input [open $model]
  set output [open $file.tmp w]
  set pin ""
  set pin_load ""
  set group {}
  set templates 0
  while {[gets $input line] >= 0} {
    if {!$templates && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
      puts $output "${indent}lu_table_template(view_clock_load) \{"
      puts $output "${indent}  variable_1 : input_net_transition;"
      puts $output "${indent}  variable_2 : total_output_net_capacitance;"
      puts $output "${indent}  index_1([view_list $clock_slews]);"
      puts $output "${indent}  index_2([view_list {1 2 4 8 16 32 64}]);"
      puts $output "${indent}\}"
      puts $output "${indent}lu_table_template(view_check) \{"
      puts $output "${indent}  variable_1 : related_pin_transition;"
      puts $output "${indent}  variable_2 : constrained_pin_transition;"
      puts $output "${indent}  index_1([view_list $clock_slews]);"
      puts $output "${indent}  index_2([view_list $data_slews]);"
      puts $output "${indent}\}"
      set templates 1
    }
    if {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
      set pin_load $pin
    }
    if {[regexp {^(\s*)capacitance : } $line -> indent] && [dict exists $loads $pin_load]} {
      lassign [dict get $loads $pin_load] low high
      puts $output $line
      foreach rf {rise fall} {
        puts $output [format "%s%s_capacitance : %.4f;" $indent $rf $high]
        puts $output [format "%s%s_capacitance_range (%.4f, %.4f);" $indent $rf $low $high]
      }
      set pin_load ""
      continue
    }
    if {[llength $group] == 0 && ![regexp {^\s*timing\(\) \{} $line]} {
      puts $output $line
      continue
    }
    lappend group $line
    if {![regexp {^      \}$} $line]} {
      continue
    }

    # A whole timing group of the pin
    set type ""
    set related ""
    foreach entry $group {
      regexp {timing_type : (\w+);} $entry -> type
      regexp {related_pin : "(.*)";} $entry -> related
    }
    if {$related eq $clock && $type eq "rising_edge"} {
      foreach arc {late early} {
        view_write_clocked $output $group $pin $arc $clock_slews $own $arcs
      }
    } elseif {$related eq $clock && $type in {setup_rising hold_rising}} {
      view_write_check $output $group $pin $type $clock_slews $data_slews $margins
    } else {
      puts $output [join $group \n]
    }
    set group {}
  }
  close $input
  close $output
  if {!$templates} {
    fail "write_timing_view: $model has no table template"
  }
  file rename -force $file.tmp $file
}

# A clock-to-output group with each table over the clock slew and the load.
# The model's table is moved to the block's arrival and slew at the port's
# own load, one row for each clock slew.
proc view_write_clocked {output group pin arc clock_slews own arcs} {
  set table ""
  foreach entry $group {
    # OpenSTA merges arcs that match in pins, type and conditions, so the
    # early arc is told apart by an sdf_cond, which timing ignores.
    if {$arc eq "early" && [regexp {^(\s*)timing_type : } $entry -> indent]} {
      puts $output "${indent}sdf_cond : \"early\";"
    }
    if {[regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\(.*\) \{$} $entry -> indent table]} {
      set key [list $pin $arc $table]
      if {[dict exists $own $pin $table] && [dict exists $arcs $key]
          && [llength [dict get $arcs $key]] == [llength $clock_slews]} {
        continue
      }
      set table ""
    } elseif {$table ne "" && [regexp {^\s*(index_1|values)\(} $entry -> kind]} {
      if {$kind eq "index_1"} {
        set loads [view_numbers $entry]
      } else {
        set rows {}
        foreach value [dict get $arcs $key] {
          set offset [expr {$value - [dict get $own $pin $table]}]
          lappend rows [view_list [lmap base [view_numbers $entry] {expr {max(0.0, $base + $offset)}}]]
        }
        puts $output "$indent$table\(view_clock_load) \{"
        puts $output "$indent  index_1([view_list $clock_slews]);"
        puts $output "$indent  index_2([view_list $loads]);"
        puts $output "$indent  values([join $rows {, }]);"
        set table ""
      }
      continue
    }
    puts $output $entry
  }
}

# A setup or hold group with each margin over the clock and the data slew
proc view_write_check {output group pin type clock_slews data_slews margins} {
  set table ""
  foreach entry $group {
    if {[regexp {^(\s*)(rise|fall)_constraint\(.*\) \{$} $entry -> indent table]} {
      set clock_key [list $pin $type $table clock]
      set data_key [list $pin $type $table data]
      if {[dict exists $margins $clock_key] && [dict exists $margins $data_key]
          && [llength [dict get $margins $clock_key]] == [llength $clock_slews]
          && [llength [dict get $margins $data_key]] == [llength $data_slews]} {
        continue
      }
      set table ""
    } elseif {$table ne "" && [regexp {^\s*values\(} $entry]} {
      set by_data [dict get $margins $data_key]
      set rows {}
      foreach clock_margin [dict get $margins $clock_key] {
        set offset [expr {$clock_margin - [lindex $by_data 0]}]
        lappend rows [view_list [lmap value $by_data {expr {$value + $offset}}]]
      }
      puts $output "${indent}${table}_constraint(view_check) \{"
      puts $output "$indent  index_1([view_list $clock_slews]);"
      puts $output "$indent  index_2([view_list $data_slews]);"
      puts $output "$indent  values([join $rows {, }]);"
      set table ""
      continue
    }
    puts $output $entry
  }
}
