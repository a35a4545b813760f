# Static drop of one level at full load, a step of scripts/summed_drop.sh
# STEP=connections|partition|top DATABASE=... OUT=dir [PARASITICS=spef] [PARTITION_LIBERTY=...] [POWER_TABLE=...] [BUMPS=...] openroad -no_init -exit scripts/summed_drop.tcl

source flow/config.tcl
source scripts/activity.tcl

foreach name {STEP DATABASE OUT} {
  if {![info exists ::env($name)]} {
    fail "summed_drop: $name is not set"
  }
}
set step $::env(STEP)
set out $::env(OUT)
set_thread_count $threads

# SRAM power for the drop in W, every SRAM counted as enabled
set macro_power {fakeram_256x128 2.0e-3 fakeram7_256x34 0.6e-3}

proc read_lines {file} {
  if {![file readable $file]} {
    fail "summed_drop: cannot read $file"
  }
  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return $lines
}

# Power of a macro
# The solver adds the set figure to OpenSTA's own figure for the instance, as
# sign-off does with its macro power, and the banks' views alone give about
# 3 mW each at the clock. For a partition the view gives none.
proc add_drop_power {inst watts} {
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set sta_total [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] 3]
  return [expr {($watts + $sta_total) * 1e3}]
}

# Worst drop in a voltage file, overall and for instances matching a pattern
proc worst_drop {file supply {pattern {}}} {
  set handle [open $file]
  gets $handle header
  if {![string match "Instance,Terminal,Layer,*Voltage" $header]} {
    fail "summed_drop: $file: unexpected header \"$header\""
  }
  set worst 0.0
  set rows 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {$pattern ne "" && ![string match $pattern [lindex $fields 0]]} {
      continue
    }
    set drop [expr {abs($supply - [lindex $fields 5])}]
    if {$drop > $worst} {
      set worst $drop
    }
    incr rows
  }
  close $handle
  if {$rows == 0} {
    fail "summed_drop: no node in $file for \"$pattern\""
  }
  return $worst
}

# Partition supply connections
# The top's V6 vias that land on a partition's M6 pins are where it feeds the
# partition. They are written in the partition's own coordinates.
if {$step eq "connections"} {
  read_db $::env(DATABASE)
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set handle [open $out/connections.txt w]
  set partitions 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ifc_carrier"} {
      continue
    }
    incr partitions
    if {[$inst getOrient] ne "R0"} {
      fail "summed_drop: [$inst getName] is placed [$inst getOrient], only R0 is mapped"
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] origin_x origin_y
    foreach net_name {VDD VSS} {
      set count 0
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} {
            continue
          }
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          if {[[$via getBottomLayer] getName] ne "M6"} {
            continue
          }
          set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
          set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
          if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
            continue
          }
          puts $handle [format "%s %s %.4f %.4f" [$inst getName] $net_name \
            [expr {($x - $origin_x) / $dbu}] [expr {($y - $origin_y) / $dbu}]]
          incr count
        }
      }
      if {$count == 0} {
        fail "summed_drop: no V6 via joins the top's $net_name to [$inst getName]"
      }
      puts "CONNECTIONS [$inst getName] $net_name $count"
    }
  }
  close $handle
  if {$partitions != 4} {
    fail "summed_drop: found $partitions partitions in $::env(DATABASE), expected 4"
  }
  exit 0
}

if {$step ni {partition top}} {
  fail "summed_drop: unknown step $step"
}

# Supply of the SS views, which the solver also takes
set sequential_view [lindex [cell_libraries SS LVT] end]
set handle [open $sequential_view]
set text [read $handle]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> supply]} {
  fail "summed_drop: no nom_voltage in $sequential_view"
}

proc solve_rail {net_name sources voltage_file} {
  set start [clock seconds]
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltage_file
  puts "summed_drop: $net_name solved in [expr {[clock seconds] - $start}] s"
}

if {$step eq "partition"} {
  read_db $::env(DATABASE)
  set block [ord::get_db_block]
  puts "SUPPLY $supply"
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0

  # Power of each instance from sign-off's power check
  # Activity propagated from the registers through the projection's adder
  # arrays came out at five times the simulated figure, so the partition takes
  # the power of its simulated final netlist instead. No Liberty is read,
  # because the solver adds OpenSTA's own figure to the one set here.
  if {![info exists ::env(POWER_TABLE)]} {
    fail "summed_drop: POWER_TABLE is not set"
  }
  set names {}
  foreach inst [$block getInsts] {
    dict set names [string map {\\ {}} [$inst getName]] $inst
  }
  set cell_total 0.0
  set sram_total 0.0
  set rows 0
  foreach line [lrange [read_lines $::env(POWER_TABLE)] 1 end] {
    lassign [split $line \t] name master internal switching leakage watts
    if {![dict exists $names $name] || ![string is double -strict $watts]} {
      fail "summed_drop: $::env(POWER_TABLE): cannot use \"$line\""
    }
    set inst [dict get $names $name]
    if {[dict exists $macro_power $master]} {
      set watts [expr {$watts + [dict get $macro_power $master]}]
      set sram_total [expr {$sram_total + $watts * 1e3}]
    } else {
      set cell_total [expr {$cell_total + $watts * 1e3}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    incr rows
  }
  if {$rows != [dict size $names]} {
    fail "summed_drop: $::env(POWER_TABLE) gives $rows of [dict size $names] instances"
  }
  set total [expr {$cell_total + $sram_total}]
  puts [format "POWER partition cells %.4f mW" $cell_total]
  puts [format "POWER partition sram %.4f mW" $sram_total]
  set handle [open $::out/partition_power.txt w]
  foreach copy {0 1 2 3} {
    puts $handle [format "u_carrier%d %.6f" $copy $total]
  }
  close $handle

  # Feeds at the top's vias
  # Every copy draws the same power, so the copy with the fewest feeds of a
  # rail is solved.
  foreach net_name {VDD VSS} voltage [list $supply 0] {
    set feeds {}
    foreach line [read_lines $::env(CONNECTIONS)] {
      lassign $line copy net x y
      if {$net eq $net_name} {
        dict lappend feeds $copy "$x, $y, 0.3, $voltage"
      }
    }
    if {[dict size $feeds] != 4} {
      fail "summed_drop: $::env(CONNECTIONS) feeds $net_name of [dict size $feeds] copies, expected 4"
    }
    set worst_copy [lindex [lsort -command {apply {{a b} {
      expr {[llength [dict get $::feeds $a]] - [llength [dict get $::feeds $b]]}
    }}} [dict keys $feeds]] 0]
    set sources $::out/partition_$net_name.vsrc
    set handle [open $sources w]
    puts $handle [join [dict get $feeds $worst_copy] \n]
    close $handle
    set voltages $::out/partition_$net_name.csv
    solve_rail $net_name $sources $voltages
    puts [format "DROP partition %s %s %.3f mV at %.4f mW, %d feeds" $net_name $worst_copy \
      [expr {1e3 * [worst_drop $voltages $voltage]}] $total [llength [dict get $feeds $worst_copy]]]
  }
  exit 0
}

load_power_level $::env(DATABASE)
puts "SUPPLY $supply"

# Full load inside symbol 3
set vcd build/activity/symbol3.vcd

# SRAMs
set sram_insts {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $macro_power $name]} {
    lappend sram_insts $inst [dict get $macro_power $name]
  }
}
if {[llength $sram_insts] == 0} {
  fail "summed_drop: no SRAM found in $::env(DATABASE)"
}

# Top at its bumps
# Each partition copy draws its own full-load power, cells and SRAMs, spread
# over its supply pins.
set partitions 0
foreach line [read_lines $::env(PARTITION_POWER)] {
  lassign $line name milliwatts
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string is double -strict $milliwatts]} {
    fail "summed_drop: $::env(PARTITION_POWER): cannot use \"$line\""
  }
  add_drop_power $inst [expr {$milliwatts * 1e-3}]
  incr partitions
}
if {$partitions != 4} {
  fail "summed_drop: $::env(PARTITION_POWER) gives $partitions partitions, expected 4"
}
annotate_run symbol3 $vcd fortepiano_ifc_tb/dut build/activity/symbol3.dut.activity
puts [format "POWER top cells %.4f mW" [lindex [standard_cell_power] 3]]
set sram_total 0.0
foreach {inst watts} $sram_insts {
  set sram_total [expr {$sram_total + [add_drop_power $inst $watts]}]
}
puts [format "POWER sram %.4f mW" $sram_total]

set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Partition pins at the feeds
# The abstract's supply pins are whole M6 straps, and the solver joins a pin
# to its instance at the pin's centre only, so each partition's current would
# enter its straps at mid-length. A small box is added to the pins (in this
# session only) at every feed of every copy, which shares the current among
# the feeds as the partition's own grid does.
set master [[ord::get_db] findMaster ifc_carrier]
set m6 [[ord::get_db_tech] findLayer M6]
set half [expr {round(0.144 * $dbu)}]
set feeds {}
foreach line [read_lines $::env(CONNECTIONS)] {
  lassign $line copy net x y
  dict set feeds "$net [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]" 1
}
foreach net_name {VDD VSS} {
  set mpin [lindex [[$master findMTerm $net_name] getMPins] 0]
  set count 0
  foreach key [dict keys $feeds "$net_name *"] {
    lassign $key net x y
    odb::dbBox_create $mpin $m6 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    incr count
  }
  puts "PINS $net_name $count feed boxes on the partition's pins"
}

# The platform gives M8 and M9 no resistance, so they take sign-off's 0.01,
# a little above the extraction rules' 8.4e-3 and 8.9e-3.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Bump pads
# Each rail is fed over the 16 um footprint of its own pads, at the centres
# that the grid stage listed. A bump must stand on M9 of its rail.
if {![info exists ::env(BUMPS)]} {
  fail "summed_drop: BUMPS is not set"
}
set m9 [[ord::get_db_tech] findLayer M9]
set bumps {VDD {} VSS {}}
foreach line [read_lines $::env(BUMPS)] {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line net_name x y
  if {$net_name ni {VDD VSS} || ![string is double -strict $x] || ![string is double -strict $y]} {
    fail "summed_drop: $::env(BUMPS): cannot use \"$line\""
  }
  set point_x [expr {round($x * $dbu)}]
  set point_y [expr {round($y * $dbu)}]
  set on_metal 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m9 && $point_x >= [$sbox xMin] && $point_x <= [$sbox xMax]
          && $point_y >= [$sbox yMin] && $point_y <= [$sbox yMax]} {
        set on_metal 1
        break
      }
    }
    if {$on_metal} {
      break
    }
  }
  if {!$on_metal} {
    fail "summed_drop: the $net_name bump at $x $y stands on no M9 of $net_name"
  }
  dict lappend bumps $net_name [list $x $y]
}

foreach net_name {VDD VSS} voltage [list $supply 0] {
  set sources $::out/top_$net_name.vsrc
  set handle [open $sources w]
  set bumps_fed 0
  foreach bump [dict get $bumps $net_name] {
    lassign $bump x y
    puts $handle [format "%.4f, %.4f, 16.0, %s" $x $y $voltage]
    incr bumps_fed
  }
  close $handle
  if {$bumps_fed == 0} {
    fail "summed_drop: $::env(BUMPS) lists no $net_name bump"
  }
  puts "BUMPS $net_name $bumps_fed"
  set voltages $::out/top_$net_name.csv
  solve_rail $net_name $sources $voltages
  foreach copy {0 1 2 3} {
    puts [format "DROP top %s u_carrier%d %.3f mV" $net_name $copy \
      [expr {1e3 * [worst_drop $voltages $voltage u_carrier$copy]}]]
  }
  puts [format "DROP top %s all %.3f mV" $net_name [expr {1e3 * [worst_drop $voltages $voltage]}]]
}
