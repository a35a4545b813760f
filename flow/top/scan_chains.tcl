# fortepiano_ifc scan chains, stitched on the placed top behind the partitions

source flow/config.tcl

set input_database $build_dir/3_place.odb
if {[info exists ::env(SCAN_INPUT_DB)]} {
  set input_database $::env(SCAN_INPUT_DB)
}
set output_database $build_dir/4_scan_chains.odb
if {[info exists ::env(SCAN_OUTPUT_DB)]} {
  set output_database $::env(SCAN_OUTPUT_DB)
}
set check_only [expr {[info exists ::env(SCAN_CHECK_ONLY)] && $::env(SCAN_CHECK_ONLY)}]

set partitions {u_carrier0 u_carrier1 u_carrier2 u_carrier3}
set core_chains 8
set row_height 2.7
set lockup_cell DLLx1_ASAP7_75t_$flavour
set synchronizer_first_stage {(u_core_sync|u_axi_sync)\.stage1}

read_db $input_database
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc pin_point {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Root port of a clock net, through clock gates, buffers and inverters
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# True for a net of the clk tree that no carrier gate drives
proc on_register_tree {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 0
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return 0
    }
  }
  return 0
}

# True for a flop whose clock reaches its port through buffers only
proc is_ungated {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc is_first_stage {inst} {
  return [regexp $::synchronizer_first_stage [$inst getName]]
}

# Rows along y, each row walked in x the other way from the one before
proc snake {flops direction} {
  set rows {}
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend rows [expr {int(floor($y / ($::row_height * $::dbu)))}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$direction eq "south"} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Flops of one band, one clock net at a time. The groups follow each other by
# their centre in y, and each is snaked from whichever end lies nearer the
# chain's last flop, so the chain climbs and descends within its band only.
proc group_order {members start_y} {
  set groups {}
  foreach flop $members {
    dict lappend groups [[[lindex $flop 0] findITerm CLK] getNet] $flop
  }
  set entries {}
  dict for {net group} $groups {
    set ys [lmap flop $group {lindex $flop 2}]
    set centre [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    lappend entries [list $centre [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $group]
  }
  set order {}
  set y $start_y
  foreach entry [lsort -real -index 0 $entries] {
    lassign $entry centre low high group
    if {abs($y - $low) <= abs($y - $high)} {
      set walk [snake $group north]
    } else {
      set walk [snake $group south]
    }
    lappend order {*}$walk
    set y [lindex $walk end 2]
  }
  return $order
}

# Equal bands by y, the southmost first. The strip beside the banks is about
# 14 um wide and 560 um tall. Bands by x there made every chain run the
# strip's whole height once for each clock net, up to 160 um a link, and the
# scan wire alone overflowed the strip's vertical tracks at global route.
# Within a band the chain keeps to one clock net as long as it can, since the
# tree leaves groups behind different clock gates up to 230 ps apart.
proc band_order {flops count start_y {first_extra 0}} {
  set flops [lsort -real -index 2 $flops]
  set total [llength $flops]
  set start 0
  set bands {}
  for {set band 0} {$band < $count} {incr band} {
    set size [expr {$total / $count + ($band < $total % $count)}]
    if {$band == 0} {
      incr size $first_extra
    } elseif {$band <= $first_extra} {
      incr size -1
    }
    set members [lrange $flops $start [expr {$start + $size - 1}]]
    set order [group_order $members $start_y]

    # A chain must not end on a synchronizer's first stage. Its last flop
    # is a register of the scan_out port in func, and sign-off holds those
    # within 47 ps of the register mean, while the groups behind clock gates
    # come out up to 120 ps after it. The chain therefore ends on the
    # nearest flop that no gate clocks.
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index > 0 && ([is_first_stage [lindex $order $index 0]]
        || ![is_ungated [lindex $order $index 0]])} {incr index -1} {}
    if {![is_ungated [lindex $order $index 0]]} {
      for {set index $last} {$index > 0 && [is_first_stage [lindex $order $index 0]]} {incr index -1} {}
    }
    if {$index != $last} {
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
    lappend bands $order
    incr start $size
  }
  return $bands
}

if {!$check_only} {

  # Top scan flops by clock
  set core_flops {}
  set register_flops {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    lassign [pin_point $inst] x y
    set root [clock_root [[$inst findITerm CLK] getNet]]
    switch $root {
      clk { lappend core_flops [list $inst $x $y] }
      axi_clk { lappend register_flops [list $inst $x $y] }
      default { fail "[$inst getName] has its clock from '$root', neither clk nor axi_clk" }
    }
  }
  if {[llength $core_flops] < $core_chains || [llength $register_flops] < 1} {
    fail "[llength $core_flops] clk and [llength $register_flops] axi_clk scan flops"
  }

  # Lockup latches
  # Each carrier's scan_out net is split behind its driver. The latch is on
  # the top's ungated clock and is transparent while that clock is low, so it
  # holds the bit that the carrier launched until after the next rising edge
  # in the following domain. The clock tree stage moves it to a tap of the
  # clk delay line. On the carrier's own clk pin, 590 ps ahead of the
  # registers behind it, the latch opened before the next flop's edge and
  # failed hold by 190 ps.
  set lockup_master [$db findMaster $lockup_cell]
  if {$lockup_master eq "NULL"} {
    fail "no $lockup_cell in the database"
  }
  set lockup_nets {}
  set latches 0
  set register_clock [[$block findBTerm clk] getNet]
  foreach partition $partitions {
    set carrier [$block findInst $partition]
    if {$carrier eq "NULL"} {
      fail "no partition $partition"
    }
    for {set i 0} {$i < $core_chains} {incr i} {
      set output [$carrier findITerm "scan_out\[$i\]"]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${partition}_scan_out_$i"]
        $output connect $net
      }
      set name "scan_lockup_${partition}_$i"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set latched [odb::dbNet_create $block ${name}_q]
      foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
          $iterm disconnect
          $iterm connect $latched
        }
      }
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $register_clock
      [$latch findITerm Q] connect $latched
      lassign [pin_point $output] x y
      $latch setLocation [expr {$x + int(2.5 * $dbu)}] $y
      $latch setPlacementStatus PLACED
      dict set lockup_nets $i $latched
      incr latches
    }
  }

  # Chain order
  # Chains 0 to 7 share the clk flops in bands by y, chain i in band i from
  # the south. Their top part runs from the latch behind carrier 3 to a
  # scan_out pin, both at the south edge. Chain 8 takes every axi_clk flop
  # and has both its pins at the north edge.
  set south_edge [[$block getCoreArea] yMin]
  set bands [band_order $core_flops $core_chains $south_edge [expr {$core_chains - 1}]]

  # First flops
  # The latch opens on the falling edge, so its path to the next flop has half
  # a period in func. Chain 7 ran from the latch at the south edge straight to
  # its band, 400 um north, through 14 repeaters, and kept 1.6 ps on the
  # routed top of 41a4348. Each chain from 1 to 7 therefore starts on the
  # flop of band 0 nearest its latch, not a synchronizer's first stage nor the
  # band's last, and takes the long wire on that flop's full period. Band 0
  # is cut that many flops longer, so every chain keeps its length.
  set first_band [lindex $bands 0]
  for {set index 1} {$index < $core_chains} {incr index} {
    set latch [$block findInst "scan_lockup_[lindex $partitions end]_$index"]
    if {$latch eq "NULL"} {
      fail "no lockup latch behind [lindex $partitions end] for chain $index"
    }
    set latch_point [pin_point $latch]
    set best -1
    set best_distance 0
    set last [expr {[llength $first_band] - 1}]
    for {set position 0} {$position < $last} {incr position} {
      set flop [lindex $first_band $position]
      if {[is_first_stage [lindex $flop 0]]} continue
      set flop_distance [distance $latch_point [lrange $flop 1 2]]
      if {$best < 0 || $flop_distance < $best_distance} {
        set best $position
        set best_distance $flop_distance
      }
    }
    if {$best < 0} {
      fail "band 0 has no flop left to start chain $index"
    }
    set first [lindex $first_band $best]
    set first_band [lreplace $first_band $best $best]
    lset bands $index [linsert [lindex $bands $index] 0 $first]
    puts [format "chain %d starts on %s, %.1f um from its latch" $index [[lindex $first 0] getName] \
      [expr {$best_distance / double($dbu)}]]
  }
  lset bands 0 $first_band

  set order {}
  set index 0
  foreach band $bands {
    dict set order $index [list [dict get $lockup_nets $index] $band]
    incr index
  }
  set register_input [$block findBTerm "scan_in\[$core_chains\]"]
  set register_band [band_order $register_flops 1 [lindex [pin_point [lindex [$register_input getBPins] 0]] 1]]
  dict set order $core_chains [list [$register_input getNet] [lindex $register_band 0]]

  # Stitching
  dict for {index chain} $order {
    lassign $chain previous members
    foreach flop $members {
      set inst [lindex $flop 0]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $output connect $previous
      }
    }

    # The port moves onto the last QN net, and the tie cell that held it goes.
    set port [$block findBTerm "scan_out\[$index\]"]
    set old_net [$port getNet]
    $port disconnect
    if {$old_net ne "NULL"} {
      foreach iterm [$old_net getITerms] {
        set inst [$iterm getInst]
        if {![string match TIE* [[$inst getMaster] getName]]} {
          fail "scan_out\[$index\] is driven by [$inst getName], not by a tie cell"
        }
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $old_net
    }

    # Output buffer
    # Every scan_out leaves on a buffer of its own at its pin. Chain 8 ends
    # beside its pin, so repair never buffered it.
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] scan_out_buffer_$index]
    [$buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
    [$buffer findITerm Y] connect $port_net
    $port connect $port_net
    lassign [pin_point [lindex [$port getBPins] 0]] x y
    set core [$block getCoreArea]
    set master [$buffer getMaster]
    $buffer setLocation [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}] \
      [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $buffer setPlacementStatus PLACED
  }
  global_connect
  puts "scan chains: [llength $core_flops] clk and [llength $register_flops] axi_clk flops stitched,\
 $latches lockup latches"

  # Legalization of the latches
  detailed_placement
  if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal after stitching: $message"
  }
}

# Checks
# Every chain is traced from its scan_in port through buffers, partitions,
# latches and flops. Leaving a partition, the next cell must be a lockup
# latch on that partition's clock.
set problems {}
set seen [dict create]
set report_lines {}
set top_lengths {}
set wire_total 0
set latch_total 0
for {set i 0} {$i <= $core_chains} {incr i} {
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  set point [pin_point [$block findBTerm "scan_in\[$i\]"]]
  set expected_domain [expr {$i < $core_chains ? "clk" : "axi_clk"}]
  set passed {}
  set pending_clock ""
  set latches 0
  set length 0
  set wire 0
  set last ""
  while {1} {
    set next {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend loads $iterm
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [is_scan_flop $inst])
          || ($pin eq "D" && [string match DLL* [[$inst getMaster] getName]])
          || ([string match scan_in* $pin] && [[$inst getMaster] isBlock])} {
        lappend next $iterm
      }
    }
    # A buffer is followed only as the sole load of a net without an output
    # port, as behind the scan_in ports.
    set output_ports 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr output_ports
      }
    }
    if {[llength $next] == 0 && [llength $loads] == 1 && $output_ports == 0} {
      set sole_master [[[lindex $loads 0] getInst] getMaster]
      if {[string match BUF* [$sole_master getName]]} {
        set next $loads
      }
    }
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      lappend problems "chain $i forks at net [$net getName] into [llength $next] pins"
      break
    }
    set iterm [lindex $next 0]
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set wire [expr {$wire + [distance $point [pin_point $iterm]]}]

    if {[[$inst getMaster] isBlock]} {
      if {[[$iterm getMTerm] getName] ne "scan_in\[$i\]"} {
        lappend problems "chain $i enters $name at [[$iterm getMTerm] getName]"
        break
      }
      if {$pending_clock ne ""} {
        lappend problems "chain $i enters $name without a lockup latch behind the previous partition"
      }
      lappend passed $name
      set output [$inst findITerm "scan_out\[$i\]"]
      set pending_clock [[$inst findITerm clk] getNet]
    } elseif {[string match DLL* $master]} {
      if {$pending_clock eq ""} {
        lappend problems "chain $i has latch $name where no partition precedes it"
      } elseif {![on_register_tree [[$inst findITerm CLK] getNet]]} {
        lappend problems "chain $i latch $name is not on the top's register clock"
      }
      set pending_clock ""
      incr latches
      set output [$inst findITerm Q]
    } elseif {[string match BUF* $master]} {
      set output [$inst findITerm Y]
    } else {
      if {$pending_clock ne ""} {
        lappend problems "chain $i reaches $name without a lockup latch behind [lindex $passed end]"
        set pending_clock ""
      }
      if {[dict exists $seen $name]} {
        lappend problems "$name is on chain [dict get $seen $name] and on chain $i"
        break
      }
      set domain [clock_root [[$inst findITerm CLK] getNet]]
      if {$domain ne $expected_domain} {
        lappend problems "chain $i holds $name of $domain"
      }
      dict set seen $name $i
      set last $inst
      incr length
      set output [$inst findITerm QN]
    }
    set point [pin_point $output]
    set net [$output getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $i stops at $name, whose output is open"
      break
    }
  }

  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[string match scan_out_buffer_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set net [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set ends [lsearch -all -inline [lmap bterm [$net getBTerms] {$bterm getName}] scan_out*]
    if {[llength $ends] != 1 || [lindex $ends 0] ne "scan_out\[$i\]"} {
      lappend problems "chain $i ends at net [$net getName] ([expr {$ends eq {} ? {no scan_out port} : [join $ends]}])"
    } else {
      set wire [expr {$wire + [distance $point [pin_point [$block findBTerm "scan_out\[$i\]"]]]}]
    }
  }
  set expected_partitions {}
  if {$i < $core_chains} {
    set expected_partitions $partitions
  }
  if {$passed ne $expected_partitions} {
    lappend problems "chain $i passes partitions {$passed}, expected {$expected_partitions}"
  }
  if {$last ne "" && [is_first_stage $last]} {
    lappend problems "chain $i ends on synchronizer stage [$last getName]"
  }
  if {$i < $core_chains} {
    lappend top_lengths $length
  }
  set wire_total [expr {$wire_total + $wire}]
  set latch_total [expr {$latch_total + $latches}]
  lappend report_lines [format "chain %d domain %s partitions %d lockup_latches %d length %d inversions %d wire %.1f um last %s" \
    $i $expected_domain [llength $passed] $latches $length $length [expr {$wire / double($dbu)}] \
    [expr {$last eq "" ? "-" : [$last getName]}]]
}

set flop_count 0
set tied {}
set missing {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  incr flop_count
  if {[dict exists $seen [$inst getName]]} continue

  # A chained flop can share its SI net with D, where the chain's previous
  # flop also feeds it (release_q from reset_q's QN), so only flops off every
  # chain are sorted into tied and missing.
  set scan_net [[$inst findITerm SI] getNet]
  if {$scan_net ne "NULL" && $scan_net eq [[$inst findITerm D] getNet]} {
    lappend tied [$inst getName]
  } else {
    lappend missing [$inst getName]
  }
}
if {[llength $tied]} {
  lappend problems "[llength $tied] flops with SI still tied to their own D ([join [lrange $tied 0 4] {, }])"
}
if {[dict size $seen] != $flop_count} {
  lappend problems "[dict size $seen] of $flop_count scan flops are on a chain\
 ([llength $missing] neither chained nor tied: [join [lrange $missing 0 4] {, }])"
}
set shortest [tcl::mathfunc::min {*}$top_lengths]
set longest [tcl::mathfunc::max {*}$top_lengths]
if {$longest - $shortest > 1} {
  lappend problems "top lengths of chains 0 to 7 run from $shortest to $longest"
}

foreach line $report_lines {
  puts "scan chains: $line"
}
puts [format "scan chains: %d top flops, lengths %d to %d on clk, %d lockup latches, scan wire estimate %.0f um" \
  $flop_count $shortest $longest $latch_total [expr {$wire_total / double($dbu)}]]
if {[llength $problems]} {
  fail "scan chains: [join [lrange $problems 0 19] {; }]"
}

if {$check_only} {
  exit 0
}

set handle [open [report_file scan_chains.txt] w]
puts $handle [join $report_lines "\n"]
puts $handle [format "total flops %d lockup_latches %d wire %.0f um" \
  $flop_count $latch_total [expr {$wire_total / double($dbu)}]]
close $handle

write_db $output_database.tmp
file rename -force $output_database.tmp $output_database
