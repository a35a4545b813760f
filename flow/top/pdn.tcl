# fortepiano_ifc power grid: rails and M5/M6 straps in the strip, M7 over
# everything, M8/M9 fed from the bump array

source flow/config.tcl

set_thread_count $threads
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump array
# VDD bumps sit every 50 um in both directions and VSS bumps on the same array
# shifted by 25 um in x and y. The array is centred on the die, and every
# 16 um pad must lie inside it.
set bump_pitch 50.0
set pad_size 16.0
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

proc bump_origin {length pitch pad} {
  set steps [expr {int(floor(($length - $pad) / ($pitch / 2)))}]
  return [expr {($length - $steps * $pitch / 2) / 2}]
}
set bump_x0 [bump_origin $die_width $bump_pitch $pad_size]
set bump_y0 [bump_origin $die_height $bump_pitch $pad_size]

# Grid
# pdngen counts a strap's offset from the core's lower left corner to the
# strap's centre line. M9 straps are centred on their rail's bumps, and the
# M8 straps of VDD include every row of VDD bumps. The partitions share one
# x, so the M7 straps cross every partition's M6 straps at the same points.
#
# The drop at the bumps (static, at full load) read 1.83% on VDD and 2.18% on
# VSS with 0.544 um M7 straps at a 10.8 um pitch and 1.6 um on M8 and M9,
# against the top's 1.6% share. Sign-off feeds a partition's current into its
# M6 straps near its centre, so most of the drop lay in the M6 and M7 between
# that line and the nearest crossings, and in the M5 and M6 under the banks.
# M7 at half the pitch and 0.416 um, with M8 and M9 at 1.9 um, read 1.23% and
# 1.37% on the same placement at 2.0 um, for about 8% more of M7's tracks.
# M8 and M9 stay under the kit's 2 um limit.
set strap_width_top 1.9
set strap_width_m7 0.416
set m7_pitch 5.4
# The bank column lies under a column of VSS bumps, about 28 um east of the
# nearest VDD bumps, so its VDD comes sideways on M8. With M8 at the bump
# pitch the banks dropped 5.6% on VDD and 2.1% on VSS. M8 carries no signal,
# so its straps run at an eighth of the bump pitch. Their spacing of 1.2 um
# keeps clear of the kit's 1 um rule for wide M8.
set m8_pitch [expr {$bump_pitch / 8}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_width_m7 -spacing [expr {$m7_pitch / 2 - $strap_width_m7}] \
  -pitch $m7_pitch -offset 1.08
add_pdn_stripe -grid core -layer M8 -width $strap_width_top \
  -spacing [expr {$m8_pitch / 2 - $strap_width_top}] -pitch $m8_pitch \
  -offset [expr {$bump_y0 - $core_y0}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap_width_top \
  -spacing [expr {$bump_pitch / 2 - $strap_width_top}] -pitch $bump_pitch \
  -offset [expr {$bump_x0 - $core_x0}] -starts_with POWER

# Vias above M6 need a wider cut pitch than pdngen's default to meet the
# kit's V6 and V8 spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their supply pins are M6 straps. The core's M7 straps cross them, and only
# these vias join the two levels.
define_pdn_grid -name partition -macro -cells ifc_carrier -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# Result banks
# The banks' supply pins are M4 rails, reached by the core's M5 straps that
# run over them.
define_pdn_grid -name bank -macro -cells fakeram7_256x34 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid bank -layers {M4 M5}

pdngen

# Bump pads
# Each pad is a 16 um square of M9 on its rail's strap, centred on the bump.
set bump_file [open [report_file bumps.txt] w]
puts $bump_file "# net x_um y_um (bump centres; pads are ${pad_size} um squares on M9)"
set m9 [[ord::get_db_tech] findLayer M9]
set half [expr {round($pad_size / 2 * $dbu)}]
foreach net_name {VDD VSS} shift {0 0.5} {
  set net [$block findNet $net_name]
  set wire [lindex [$net getSWires] 0]
  for {set x [expr {$bump_x0 + $shift * $bump_pitch}]} {$x + $pad_size / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$bump_y0 + $shift * $bump_pitch}]} {$y + $pad_size / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      set cx [expr {round($x * $dbu)}]
      set cy [expr {round($y * $dbu)}]
      odb::dbSBox_create $wire $m9 [expr {$cx - $half}] [expr {$cy - $half}] \
        [expr {$cx + $half}] [expr {$cy + $half}] STRIPE
      puts $bump_file [format "%s %.3f %.3f" $net_name $x $y]
    }
  }
}
close $bump_file

# Checks
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}

save_stage 2_pdn.odb
