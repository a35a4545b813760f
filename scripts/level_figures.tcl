# Utilization, SLVT share and clock-gated flops of a placed level
# DATABASE=file [FIGURES=file] [PARTITION_FIGURES=file] openroad -no_init -exit scripts/level_figures.tcl

if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
  puts "FAIL: give a readable placed database in DATABASE"
  exit 1
}
set database $::env(DATABASE)
set slvt_limit 35.0
set gated_limit 90.0

if {[catch {read_db $database} message]} {
  puts "FAIL: $database: $message"
  exit 1
}
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
if {$core_area <= 0} {
  puts "FAIL: $database has no core area"
  exit 1
}

# Cell areas and flavours
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set macros 0
set slvt 0
set flops {}
set gates 0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
  set type [$master getType]
  if {[$master isBlock]} {
    incr macros
    if {$name eq "ifc_carrier"} {
      lappend partitions $inst
      set core_area [expr {$core_area - $area}]
    } else {
      set macro_area [expr {$macro_area + $area}]
    }
    continue
  }
  if {$type in {CORE_SPACER CORE_ANTENNACELL} || [string match *DECAP* $name]} {
    continue
  }
  if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    lappend flops $inst
  }
  if {[string match ICG* $name]} {
    incr gates
  }
}
if {$cells == 0} {
  puts "FAIL: $database holds no standard cells"
  exit 1
}

# Clock source of each flop
# The clock pin is followed back through buffers and inverters. It ends on a
# clock gate's GCLK, on a port, or on some other driver, which counts as
# ungated.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return open
    }
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return open
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      return gate
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $name]} {
      return other
    }
    set iterm {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return other
    }
  }
  return other
}

array set sources {gate 0 port 0 open 0 other 0}
foreach flop $flops {
  incr sources([clock_source [$flop findITerm CLK]])
}

# Figures
set problems {}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "level_figures %s: %s" [$block getName] $database]
puts [format "  utilization %.1f%% (cells %.0f, taps %.0f, macros %.0f of %.0f um2 core)" \
  $utilization $cell_area $tap_area $macro_area $core_area]
puts [format "  %d standard cells, %d taps, %d macros, %d clock gates" $cells $taps $macros $gates]
puts [format "  SLVT %d of %d cells, %.1f%% (limit %.0f%%)" $slvt $cells $slvt_share $slvt_limit]
if {$slvt_share > $slvt_limit} {
  lappend problems [format "SLVT share %.1f%% above %.0f%%" $slvt_share $slvt_limit]
}
# The share of flops behind gates is the design's: at the top, the flops of
# each partition copy (all behind the top's carrier gates) count from the
# partition's own figures, given in PARTITION_FIGURES.
set gated $sources(gate)
set flop_count [llength $flops]
if {[llength $flops] == 0} {
  lappend problems "no flops found, so the clock-gated share cannot be judged"
} else {
  puts [format "  flops of this level behind clock gates %d of %d, %.1f%%, %d on a clock port, %d on other drivers, %d open" \
    $gated $flop_count [expr {100.0 * $gated / $flop_count}] $sources(port) $sources(other) $sources(open)]
}
if {[llength $partitions]} {
  if {![info exists ::env(PARTITION_FIGURES)] || ![file readable $::env(PARTITION_FIGURES)]} {
    lappend problems "the top holds partitions, so PARTITION_FIGURES must name the partition's figures"
  } else {
    set handle [open $::env(PARTITION_FIGURES)]
    set text [read $handle]
    close $handle
    if {![regexp {gated_flops (\d+) of (\d+)} $text -> partition_gated partition_flops]} {
      lappend problems "$::env(PARTITION_FIGURES) has no gated_flops line"
    } else {
      set copies [llength $partitions]
      set gated [expr {$gated + $copies * $partition_gated}]
      set flop_count [expr {$flop_count + $copies * $partition_flops}]
      puts [format "  with %d partition copies of %d gated flops of %d" $copies $partition_gated $partition_flops]
    }
  }
}
if {$flop_count > 0} {
  set gated_share [expr {100.0 * $gated / $flop_count}]
  puts [format "  design flops behind clock gates %d of %d, %.1f%% (limit %.0f%%)" \
    $gated $flop_count $gated_share $gated_limit]
  if {$gated_share < $gated_limit} {
    lappend problems [format "clock-gated flop share %.1f%% below %.0f%%" $gated_share $gated_limit]
  }
}
if {[info exists ::env(FIGURES)]} {
  set handle [open $::env(FIGURES) w]
  puts $handle [format "utilization %.1f\nslvt_pct %.1f\ngated_flops %d of %d" \
    $utilization $slvt_share $sources(gate) [llength $flops]]
  close $handle
}

if {[llength $problems]} {
  foreach text $problems {
    puts "  FAIL: $text"
  }
  exit 1
}
puts "  PASS"
