# fortepiano_ifc constraints in ps and fF, mode from SIGNOFF_MODE (func, shift or merged)

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift merged}} {
  error "fortepiano_ifc.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
  set core_period 10000
  set axi_period 10000
} else {
  set core_period 941
  set axi_period 1882
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode
# scan_en is static in both modes: capture runs on the functional paths with
# it low, and shift runs the chains with it high.
# The flow's own mode, merged, times func with scan_en left free, so that
# hold repair after the clock tree also covers the shift paths into SI.
if {$mode ne "merged"} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Drivers and loads
# The timing views are written with TIMING_VIEW=1 and no driving cell, because
# write_timing_model would add the driver's delay to every arc of the view.
if {!([info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros come with a typical view only, so their delays take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Port budgets
proc set_port_budget {reference budget ports} {
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs] + [llength $outputs] == 0} {
    error "set_port_budget: no port matches $ports"
  }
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
  set stream_budget 4000
  set lookup_budget 4000
  set axil_budget 4000
  set other_budget 4000
} else {
  set stream_budget 380
  set lookup_budget 610
  set axil_budget 750
  set other_budget 380
}

# Lookup port
# The detector's clock does not pass through this block's delay line, so the
# lookup budgets count from the mean arrival itself. From a reference register
# they counted the port, the delay line and the first tree levels, which that
# register shares with the request registers, twice (57 ps at SS, 43 ps at FF),
# since OpenSTA gives an input delay's reference pin no reconvergence credit.
# With one corner loaded, as at sign-off, the delays are numbers. With several,
# as in the flow, one number cannot serve means that lie about 290 ps apart, so
# the reference register stays and each delay moves by its offset from the
# mean, taken at its late arrival at the slowest corner for -max and at its
# early arrival at the fastest for -min. Setup at SS and hold at FF then count
# from the mean exactly, and the other two checks differ from a reading of one
# corner by the change of that offset between the corners (20 to 23 ps).
proc set_lookup_budget {clock budget ports} {
  set reference [at_mean_arrival $clock]
  set inputs [get_ports -filter "direction == input" $ports]
  set outputs [get_ports -filter "direction == output" $ports]
  if {[llength $reference] == 2} {
    set_port_budget $reference $budget $ports
    return
  }

  set corners [get_scenes *]
  if {[llength $corners] == 1} {
    set mean [mean_clock_arrival $clock]
    set_input_delay -clock $clock -max [expr {$budget + $mean}] $inputs
    set_input_delay -clock $clock -min $mean $inputs
    set_output_delay -clock $clock -max [expr {$budget - $mean}] $outputs
    set_output_delay -clock $clock -min [expr {-$mean}] $outputs
    return
  }

  set means [lmap corner $corners {mean_clock_arrival $clock $corner}]
  set slow_mean [tcl::mathfunc::max {*}$means]
  set fast_mean [tcl::mathfunc::min {*}$means]
  set pin [lindex $reference end]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set_input_delay {*}$reference -max [expr {$budget + $slow_mean - $late}] $inputs
  set_input_delay {*}$reference -min [expr {$fast_mean - $early}] $inputs
  set_output_delay {*}$reference -max [expr {$budget + $late - $slow_mean}] $outputs
  set_output_delay {*}$reference -min [expr {$early - $fast_mean}] $outputs
}

# clk interfaces
set core [at_mean_arrival clk]
set_port_budget $core $stream_budget {cc*}
set_lookup_budget clk $lookup_budget {lu_*}
set_port_budget $core $other_budget {scan_en}
set_port_budget $core $other_budget {
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
}

# axi_clk interfaces
set axi [at_mean_arrival axi_clk]
set_port_budget $axi $axil_budget {s_axil_*}
set_port_budget $axi $other_budget {scan_in[8] scan_out[8]}

# Resets
# rst_n and axi_rst_n assert asynchronously and each enters a two-flop
# synchronizer in its own clock. The wire to the first stage is bounded to one
# core period without clock latency, in both modes. They take no input delay,
# since an asynchronous input has no clock to count it from, and the 4 ns
# shift budget would otherwise leave the bound unreachable in shift.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}] 941
# The synchronizer's first stage may go metastable, so the resets take no hold check.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# Merged mode
# scan_en is static in capture and in shift, and its setup is judged in the
# shift mode at 10 ns. The flow's merged mode leaves it free only so that hold
# repair sees the shift paths, so its setup at the core period is not timed.
if {$mode eq "merged"} {
  set_false_path -setup -from [get_ports scan_en]
}
