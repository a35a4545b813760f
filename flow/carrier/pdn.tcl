# ifc_carrier power grid: M1/M2 rails, M5 and M6 straps, SRAM hook-up

source flow/config.tcl
load_stage 3_scan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M6 straps are the partition's supply pins. The top crosses them with M7
# straps, so they run the full width of the core.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The macros bring VDD and VSS as M4 bars across their width. The core's M5
# straps pass over them and drop vias onto the bars.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0} -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Checks
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file [report_file pdn_$net.rpt]} message]} {
    fail "power grid of $net: $message"
  }
}
set block [ord::get_db_block]
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  fail "[llength $floating] supply pins unconnected: [join [lrange $floating 0 9] {, }]"
}

save_stage 4_pdn.odb
