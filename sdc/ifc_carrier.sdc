# ifc_carrier constraints in ps and fF, mode from SIGNOFF_MODE (func, shift or merged)

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift merged}} {
  error "ifc_carrier.sdc: unknown mode $mode"
}

# Clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 941
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode
# scan_en is static in both modes: capture runs on the functional paths with
# it low, and shift runs the chains with it high.
# The flow's own mode, merged, times func with scan_en left free, so that
# hold repair after the clock tree also covers the shift paths into SI.
if {$mode ne "merged"} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Drivers and loads
# The timing views are written with TIMING_VIEW=1, without driving cell, loads
# or port budgets. write_timing_model would add the driver's delay to every
# arc, and the view writer times the ports from the clock edge itself.
set timing_view [expr {[info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW)}]
if {!$timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10 [all_outputs]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros come with a typical view only, so their delays take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Port budgets
proc set_port_budget {reference budget patterns} {
  set ports [get_ports $patterns]
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $budget $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $budget $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}

if {$mode eq "shift"} {
  set budget 4000
  set stream_budget 4000
} else {
  set budget 380
  # The stream inputs come straight from the top's pins, and the top counts
  # their 380 ps from its own registers. Its clock derate, less what this
  # level already takes, and its port buffer add up to 59 ps at these pins,
  # and its registers may sit 13 ps after ours, so these pins keep 80 ps more
  # (Integration notes, Stream inputs across the levels).
  set stream_budget 460
}

# clk interfaces
if {!$timing_view} {
  set core [at_mean_arrival clk]
  set_port_budget $core $stream_budget {res_tdata* res_tvalid res_tlast res_tuser* chn_tdata* chn_tvalid chn_tlast}
  set_port_budget $core $budget {res_tready chn_tready}
  set_port_budget $core $budget {cfg_* mom_* sts_* pwr_*}
  set_port_budget $core $budget {rst_n scan_en scan_in* scan_out*}
}

# Merged mode
# scan_en is static in capture and in shift, and its setup is judged in the
# shift mode at 10 ns. The flow's merged mode leaves it free only so that hold
# repair sees the shift paths, so its setup at the core period is not timed.
if {$mode eq "merged"} {
  set_false_path -setup -from [get_ports scan_en]
}

# Scan inputs in the merged mode
# The first flop of each chain keeps its hold from the scan-in buffers alone.
# The ECO's port-clock step moves an early port register's clock up to 10 ps
# later, which on the partition of run record 26 left the first flop of
# chain 6 short of hold and the swap was taken back. The flow's hold repair
# therefore gives the scan inputs 25 ps more than shift mode asks.
if {$mode eq "merged" && !$timing_view} {
  set_input_delay {*}$core -min -25 [get_ports scan_in*]
}
