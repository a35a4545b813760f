# Bump pads of the top as M9 meshes, sourced by finish.tcl on the loaded block

# The kit allows M9 at most 2 um wide, so each 16 um pad is a mesh of 1.6 um
# lines, five each way at a 3.6 um pitch, with 2 um holes. The outer lines lie
# on the footprint's edges, and the middle line of each mesh lies on the strap.
set pad_size 16.0
set pad_line_width 1.6
set pad_line_pitch 3.6
set pad_lines 5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]
set pad_half [expr {round($pad_size / 2 * $dbu)}]
set line_half [expr {round($pad_line_width / 2 * $dbu)}]

# Bump centres
# The grid stage wrote them, and it places the straps under them.
set bump_list [report_file bumps.txt]
if {![file readable $bump_list]} {
  fail "bump pads: cannot read $bump_list"
}
set bumps {VDD {} VSS {}}
set handle [open $bump_list]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line net_name x y
  if {$net_name ni {VDD VSS} || ![string is double -strict $x] || ![string is double -strict $y]} {
    fail "bump pads: $bump_list: cannot use \"$line\""
  }
  dict lappend bumps $net_name [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $handle

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set centres [dict get $bumps $net_name]
  if {[llength $centres] == 0} {
    fail "bump pads: $bump_list lists no $net_name bump"
  }

  # Old pads off, straps kept
  # Any M9 shape inside a pad's footprint is an earlier pad, the grid stage's
  # solid square or a mesh from an earlier run. A strap is longer than a pad.
  set straps {}
  set removed 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m9} {
        continue
      }
      set inside 0
      foreach centre $centres {
        lassign $centre cx cy
        if {[$sbox xMin] >= $cx - $pad_half && [$sbox xMax] <= $cx + $pad_half
            && [$sbox yMin] >= $cy - $pad_half && [$sbox yMax] <= $cy + $pad_half} {
          set inside 1
          break
        }
      }
      if {$inside} {
        odb::dbSBox_destroy $sbox
        incr removed
      } elseif {[$sbox getDY] > 2 * $pad_half} {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }

  # Meshes
  set wire [lindex [$net getSWires] 0]
  foreach centre $centres {
    lassign $centre cx cy
    set on_strap 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$cx > $x0 && $cx < $x1 && $cy >= $y0 && $cy <= $y1} {
        set on_strap 1
        break
      }
    }
    if {!$on_strap} {
      fail [format "bump pads: the %s bump at %.3f %.3f is on none of its M9 straps" $net_name \
        [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
    }
    for {set line 0} {$line < $pad_lines} {incr line} {
      set offset [expr {round(($line - ($pad_lines - 1) / 2.0) * $pad_line_pitch * $dbu)}]
      odb::dbSBox_create $wire $m9 [expr {$cx + $offset - $line_half}] [expr {$cy - $pad_half}] \
        [expr {$cx + $offset + $line_half}] [expr {$cy + $pad_half}] STRIPE
      odb::dbSBox_create $wire $m9 [expr {$cx - $pad_half}] [expr {$cy + $offset - $line_half}] \
        [expr {$cx + $pad_half}] [expr {$cy + $offset + $line_half}] STRIPE
    }
  }
  puts "PADS $net_name [llength $centres] meshes, $removed old pad shapes removed"
}

# Width check
# No M9 shape of either rail may be wider than 2 um across both directions.
set limit [expr {round(2.0 * $dbu)}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m9 && [$sbox getDX] > $limit && [$sbox getDY] > $limit} {
        fail [format "bump pads: %s has an M9 shape of %.3f by %.3f um" $net_name \
          [expr {[$sbox getDX] / double($dbu)}] [expr {[$sbox getDY] / double($dbu)}]]
      }
    }
  }
}
