# Test of flow/hold_buffers.tcl on the partition's global placement
#
# The ECO puts delay buffers before the hold endpoints that repair leaves. On
# the top, a tap register's D pin hangs on a stream crossing, a net kept from
# edits together with the buffer that drives it, and the tool refuses a
# buffer before such a pin (RSZ-3017). This test builds the same case in the
# partition: it picks a register whose worst hold path at FF has at least two
# logic cells ahead of it, marks the last of them and its output net
# dont_touch, and checks that
#   1. insert_buffer before the D pin is refused, as on the top;
#   2. hold_delay_buffers puts its buffers before the input of the cell ahead
#      of the kept one on that path, leaves the kept net and cell as they
#      were, and raises the endpoint's hold slack;
#   3. on a register whose D net is not kept, it buffers the D pin itself.
# With HOLD_TEST_OLD_CHOICE=1 the pin choice is the endpoint alone, as before
# the kept cases were handled, and the test must fail.
# Usage: LEVEL=ifc_carrier openroad -no_init -exit tests/flow/hold_buffers.tcl

source flow/config.tcl
source flow/hold_buffers.tcl
set ::clock_tree_built 0
if {[info exists ::env(HOLD_TEST_OLD_CHOICE)] && $::env(HOLD_TEST_OLD_CHOICE)} {
  proc hold_buffer_pin {path_end} {
    return [[$path_end path] pin]
  }
  puts "hold buffer test: pin choice of the endpoint alone"
}

set database 5_global_place.odb
if {![file exists $build_dir/$database]} {
  fail "hold buffer test: $build_dir/$database does not exist"
}
load_stage_corners $database
estimate_parasitics -placement

set failures {}
# The condition is an expression, evaluated in the caller's scope
proc check {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $message
    puts "hold buffer test: FAILED: $message"
  } else {
    puts "hold buffer test: passed: $message"
  }
}

proc slack_to {pin delay corner} {
  set path_end [lindex [find_timing_paths -path_delay $delay -corner $corner -to $pin] 0]
  if {$path_end eq ""} {
    fail "hold buffer test: no $delay path at $corner to [get_full_name $pin]"
  }
  return [hold_path_slack $path_end]
}

# The instance that drives a pin's net; the tool makes buffer names unique
# by a suffix, so a delay buffer's name starts with eco_hold_
proc driver_name {pin_name} {
  foreach iterm [[[sta::sta_to_db_pin [get_pins $pin_name]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc is_register_pin {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  return [expr {$iterm ne "NULL" && $iterm ne "" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]
    && [[$iterm getMTerm] getName] eq "D"}]
}

# Endpoints at FF, worst hold first
set candidates [find_timing_paths -path_delay min -corner FF -group_path_count 2000 \
  -endpoint_path_count 1 -sort_by_slack]
if {[llength $candidates] < 100} {
  fail "hold buffer test: only [llength $candidates] hold paths at FF"
}

# The kept case: D <- cell K (kept, with its output net) <- cell X
set kept_end ""
foreach path_end $candidates {
  set pins [[$path_end path] pins]
  if {[llength $pins] < 5} continue
  lassign $pins end k_out k_in x_out x_in
  if {![is_register_pin $end]} continue
  set ok 1
  foreach pin [list $k_out $k_in $x_out $x_in] direction {output input output input} {
    if {[get_property $pin is_port] || [get_property $pin direction] ne $direction} {
      set ok 0
      break
    }
  }
  if {!$ok} continue
  set k_inst [sta::sta_to_db_inst [$k_out instance]]
  set x_inst [sta::sta_to_db_inst [$x_out instance]]
  if {$k_inst ne [sta::sta_to_db_inst [$k_in instance]] || $x_inst ne [sta::sta_to_db_inst [$x_in instance]]} continue
  if {[starts_paths $k_inst] || [starts_paths $x_inst]} continue
  set kept_end $end
  break
}
if {$kept_end eq ""} {
  fail "hold buffer test: no register with two logic cells ahead on its hold path"
}
set end_name [get_full_name $kept_end]
set x_in_name [get_full_name $x_in]
set kept_net [[sta::sta_to_db_pin $kept_end] getNet]
$kept_net setDoNotTouch 1
$k_inst setDoNotTouch 1
set kept_net_name [$kept_net getName]
set kept_loads_before [lsort [lmap iterm [$kept_net getITerms] {$iterm getName}]]
set k_master [[$k_inst getMaster] getName]
puts "hold buffer test: endpoint $end_name, kept cell [$k_inst getName] ($k_master) on $kept_net_name,\
  expected pin $x_in_name"

# 1. A buffer before the kept D pin is refused
set refused [catch {insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $kept_end] \
  -load_pins $kept_end -buffer_name test_refused -net_name test_refused_net} message]
check {$refused} "a buffer before a pin on a kept net is refused ([string range $message 0 80])"
check {[[ord::get_db_block] findInst test_refused] eq "NULL"} "the refused buffer does not exist"

# 2. The buffers go before X's input
set hold_before [slack_to [get_pins $end_name] min FF]
set lines {}
proc keep_line {line} {
  lappend ::lines $line
  puts "hold buffer test: $line"
}
set count 0
hold_delay_buffers [list $end_name] FF [expr {$hold_before + 25.0}] -1e9 BUFx2_ASAP7_75t_R count keep_line
set hold_after [slack_to [get_pins $end_name] min FF]
check {$count >= 1} "hold_delay_buffers inserted $count buffers for the kept endpoint"
check {[string match eco_hold_* [driver_name $x_in_name]]} \
  "a delay buffer drives $x_in_name ([driver_name $x_in_name])"
check {[lsort [lmap iterm [$kept_net getITerms] {$iterm getName}]] eq $kept_loads_before} \
  "the kept net keeps its pins"
check {[[$k_inst getMaster] getName] eq $k_master} "the kept cell keeps its master"
check {$hold_after > $hold_before} [format "hold slack at the endpoint from %.1f to %.1f ps" $hold_before $hold_after]
check {[string match "*buffered before $x_in_name*" [lindex $lines end]]} "the endpoint's line names the buffered pin"

# 3. An endpoint on a net that is not kept is buffered at its own pin
set free_end ""
foreach path_end $candidates {
  set end [[$path_end path] pin]
  if {![is_register_pin $end] || [get_full_name $end] eq $end_name} continue
  if {[is_kept_pin [sta::sta_to_db_pin $end]]} continue
  set free_end $end
  break
}
set free_name [get_full_name $free_end]
set first $count
set free_before [slack_to [get_pins $free_name] min FF]
hold_delay_buffers [list $free_name] FF [expr {$free_before + 5.0}] -1e9 BUFx2_ASAP7_75t_R count keep_line
check {$count > $first && [string match eco_hold_* [driver_name $free_name]]} \
  "a delay buffer drives the free endpoint $free_name itself ([driver_name $free_name])"

if {[llength $failures]} {
  fail "hold buffer test: [llength $failures] of its checks failed"
}
puts "hold buffer test: all checks passed"
