# Constraints of one mode for chip integration, with every value resolved

source flow/config.tcl
set mode $::env(MODE)
set ::clock_tree_built 1
set_thread_count $threads

if {$level eq "fortepiano_ifc"} {
  read_corner_libraries [dict create \
    SS $build_dir/partition/ifc_carrier_ss.lib FF $build_dir/partition/ifc_carrier_ff.lib]
} else {
  read_corner_libraries
}
read_db $build_dir/final.odb
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/final.spef
}

# The SDC picks the reference pin of its port budgets as it is read, so it
# is read on the extracted wires. Both corners are loaded, as in the flow, so
# that one file serves both. The lookup budgets then keep the reference pin
# with its offset from the mean taken off, and count from the mean exactly in
# setup at SS and hold at FF, as sign-off's sessions of one corner do.
set ::env(SIGNOFF_MODE) $mode
read_constraints sdc/$level.sdc

set target $::env(SDC)
write_sdc -no_timestamp -digits 3 $target.tmp

# Reasons and notes
# write_sdc drops the comments, so each exception and unusual value gets its
# reason again, above the first line that sets it.
set notes {
  {^set_case_analysis .*scan_en}
  {scan_en is static. It is held low in func and in launch-on-capture, and high in shift.}
  {^set_max_delay -ignore_clock_latency}
  {rst_n and axi_rst_n assert asynchronously and each enters a two-flop synchronizer in its own clock. The wire to the first stage is bounded to one core period without clock latency.}
  {^set_false_path -hold}
  {The first synchronizer stage may go metastable, so the resets take no hold check.}
  {^set_timing_derate -cell_delay .*fakeram}
  {The SRAM views are typical only (0.7 V, 25 C), so their delays take 10% at every corner.}
  {^set_(input|output)_delay .*lu_}
  {The lookup budgets count from the mean clock arrival itself. Each delay is the budget moved by the reference register's offset from the mean, taken at its late arrival at SS for -max and at its early arrival at FF for -min, so that setup at SS and hold at FF count from the mean exactly.}
  {^set_(input|output)_delay .*-reference_pin}
  {Port budgets count from the clock pin of the register nearest the block's mean clock arrival.}
}

set input [open $target.tmp]
set output [open $target w]
puts $output "# $level constraints in ps and fF, mode $mode, from the final layout"
set derates {}
while {[gets $input line] >= 0} {
  # Both corners' SRAM views set the same derate, so it is written twice.
  if {[string match "set_timing_derate *" $line]} {
    if {[dict exists $derates $line]} {
      continue
    }
    dict set derates $line 1
  }
  foreach {pattern note} $notes {
    if {[regexp $pattern $line] && ![info exists noted($pattern)]} {
      set noted($pattern) 1
      puts $output "# $note"
    }
  }
  puts $output $line
}
close $input
close $output
file delete $target.tmp
