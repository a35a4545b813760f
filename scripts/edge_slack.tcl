# Worst setup and hold of the top's partition edges and lookup ports, one line a group
# LEVEL=fortepiano_ifc [BUILD_DIR=...] [VIEW_DIR=...] DATABASE=5_cts.odb [MODE=func] [CORNER=SS|FF] openroad -no_init -exit scripts/edge_slack.tcl

source flow/config.tcl
set ::env(SIGNOFF_MODE) func
if {[info exists ::env(MODE)]} {
  set ::env(SIGNOFF_MODE) $::env(MODE)
}
set ::clock_tree_built 1

set view_dir $build_dir/partition
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
# Both corners as in the flow, setup read at SS and hold at FF, or one corner
# as at sign-off, both checks read at that corner.
set_thread_count $threads
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  set setup_corner $corner
  set hold_corner $corner
  set corners [list $corner]
  source $platform/liberty_suppressions.tcl
  define_corners $corner
  foreach file [concat [cell_libraries $corner $repair_flavours] $macro_libraries \
      $view_dir/ifc_carrier_[string tolower $corner].lib] {
    read_liberty -corner $corner $file
  }
} else {
  set setup_corner SS
  set hold_corner FF
  set corners {SS FF}
  read_corner_libraries [dict create SS $view_dir/ifc_carrier_ss.lib FF $view_dir/ifc_carrier_ff.lib]
}
read_db $build_dir/$::env(DATABASE)
set_dont_use $repair_dont_use
set_parasitic_model

# Parasitics as the stage that wrote the database had them
set_wire_rc -clock -layer M5
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# The SDC measures the mean clock arrival as it is read, so it comes after the
# parasitics, as at sign-off.
read_constraints sdc/fortepiano_ifc.sdc
puts "edge slack: $::env(DATABASE), $::env(SIGNOFF_MODE), corners [join $corners {, }], parasitics from $parasitics"

proc partition_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    foreach carrier {0 1 2 3} {
      lappend pins {*}[get_pins -quiet u_carrier$carrier/$pattern]
    }
  }
  return $pins
}

# Worst slack and its endpoint over the paths to or through pins
proc worst {side corner direction pins} {
  set worst ""
  set where ""
  foreach path_end [find_timing_paths -$direction $pins -path_delay $side -corner $corner \
      -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where [get_full_name [get_property $path_end endpoint]]
    }
  }
  if {$worst eq ""} {
    return "unconstrained"
  }
  return [format "%7.1f  %s" $worst $where]
}

set groups [list \
  stream to [partition_pins {chn_tvalid chn_tlast chn_tdata* res_tvalid res_tlast res_tdata* res_tuser*}] \
  cfg to [partition_pins {cfg_*}] \
  rst_n to [partition_pins rst_n] \
  scan to [partition_pins {scan_in* scan_en}] \
  pwr_sleep_req to [partition_pins pwr_sleep_req] \
  lu_req from [get_ports lu_req_*] \
  lu_rsp to [get_ports {lu_ready lu_rsp_*}] \
  mom_data through [partition_pins {mom_data* mom_valid}] \
  sts through [partition_pins sts_*] \
  tready through [partition_pins {chn_tready res_tready}] \
  pwr_sleep_ack through [partition_pins pwr_sleep_ack] \
  scan_out through [partition_pins scan_out*]]

foreach {name direction pins} $groups {
  if {![llength $pins]} {
    fail "edge slack: no pin in group $name"
  }
  puts [format "%-14s setup %s %s" $name $setup_corner [worst max $setup_corner $direction $pins]]
  puts [format "%-14s hold %s  %s" $name $hold_corner [worst min $hold_corner $direction $pins]]
}

# Skew between the levels
# The partitions' registers stand at their clk pin's midpoint plus the
# register mean written beside the view.
foreach corner $corners {
  set file $view_dir/ifc_carrier_[string tolower $corner]_clock.txt
  set handle [open $file]
  if {![regexp {register mean ([-0-9.]+) ps} [read $handle] -> mean]} {
    fail "edge slack: $file states no register mean"
  }
  close $handle
  set total 0.0
  set pins [get_pins -of_objects [get_cells -filter "ref_name == ifc_carrier" *] -filter "name == clk"]
  foreach pin $pins {
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk $corner]
    set total [expr {$total + [sta::time_sta_ui $arrival]}]
  }
  set partition [expr {$total / [llength $pins] + $mean}]
  set top [mean_clock_arrival clk $corner]
  puts [format "levels %s: top registers %.1f ps, partition registers %.1f ps, top %+.1f ps from them" \
    $corner $top $partition [expr {$top - $partition}]]
}
foreach corner $corners {
  puts [format "whole top %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
