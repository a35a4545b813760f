# ifc_carrier global placement, with the checks that CI stops on

source flow/config.tcl
load_stage 4_pdn.odb

set block [ord::get_db_block]

set_max_fanout $max_fanout [current_design]

# Constraints
if {![check_setup -verbose]} {
  fail "check_setup found unconstrained endpoints, unclocked registers or loops"
}

# Macro placement
# Each SRAM must be fixed, inside the core, on the site grid and clear of the
# other macros' halos, with no row under it or its halo.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail "no macro found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail "macro $name is off the site grid"
  }
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x2 && [$other_box xMax] > $x1 &&
        [$other_box yMin] < $y2 && [$other_box yMax] > $y1} {
      fail "macro $name overlaps the halo of [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 &&
        [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
      fail "row [$row getName] runs under macro $name"
    }
  }
}

# Placement
# Yosys's buffers go first, so that the timing-driven placer sizes the nets
# itself.
remove_buffers
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 5_global_place.odb
