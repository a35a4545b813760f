# Mapping of one level after flow/synth.tcl, netlist in build/LEVEL/1_synth.v

yosys -import
source flow/config.tcl

set design $::env(DESIGN)
set liberty_files [cell_libraries SS $synthesis_flavours]
set dont_use_arguments {}
foreach pattern $synthesis_dont_use {
  lappend dont_use_arguments -dont_use $pattern
}
read_rtlil $build_dir/1_generic.il

# Adders
# The kit's full and half adders (FAx1, HAxp5) are on unless ADDER_MAP=0.
# Their outputs are inverted, and the kit's map put an inverter behind each,
# 14,100 of the partition's 92,000 cells. A full adder fed with inverted
# inputs drives true outputs, so flow/adder_polarity.py picks that mode for
# each full adder where it saves inverters between adders, flops and ports.
# A half adder that takes inverted inputs maps to the full adder with its
# carry input tied to 1, which drives the true carry and sum. On the
# partition that left 9,774 inverters of 80,911 cells, against 12,805 of
# 83,928 with half adders kept on true inputs. Left to ABC, the adders came
# back as ripple carries 90 ps slower on the ingest sums.
if {![info exists ::env(ADDER_MAP)] || $::env(ADDER_MAP)} {
  extract_fa
  set adder_json $build_dir/adders.json
  set adder_selection $build_dir/adders_inverted.sel
  write_json $adder_json
  exec python3 flow/adder_polarity.py $adder_json $design $adder_selection >@ stdout
  file delete $adder_json
  if {[file size $adder_selection] > 0} {
    select -read $adder_selection
    chtype -set ifc_fa_inverted
    select -clear
  }
  techmap -map flow/adders.v -D FULL_ADDER=FAx1_ASAP7_75t_$flavour \
    -D HALF_ADDER=HAxp5_ASAP7_75t_$flavour
  techmap
  opt -fast -purge
}

# Logic mapping for delay
set abc_script $build_dir/abc_delay.script
set handle [open $abc_script w]
puts $handle "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
puts $handle "&get -n\n&st\n&dch\n&nf"
for {set round 0} {$round < 5} {incr round} {
  puts $handle "&st\n&syn2\n&if -g -K 6\n&synch2\n&nf"
}
puts $handle "&put\nbuffer -c\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $handle

set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$flavour"
puts $handle "set_load 3.9"
close $handle

set liberty_arguments {}
foreach file $liberty_files {
  lappend liberty_arguments -liberty $file
}
set sequential_liberty [lsearch -inline $liberty_files *SEQ*]
# The merged-library cache in /tmp is shared by every Yosys run on the machine
# and keeps a bad merge once one is written, so each run merges afresh.
libcache -scl -disable

dfflibmap -liberty $sequential_liberty {*}$dont_use_arguments
opt
setundef -zero
abc -script $abc_script {*}$liberty_arguments {*}$dont_use_arguments \
  -constr $constraints -D 941

# Netlist clean-up
splitnets
opt_clean -purge
sort
hilomap -singleton -locell {*}$tie_low -hicell {*}$tie_high
insbuf -buf BUFx2_ASAP7_75t_$flavour A Y
check -assert -mapped

# The partition's column count comes along on each black-box instance as a
# parameter, which OpenSTA's netlist reader cannot parse. It is a local
# constant of the partition, so the instances drop it.
if {[info exists ::env(BLACKBOXES)]} {
  foreach module $::env(BLACKBOXES) {
    setparam -unset NUM_COLUMNS t:$module
  }
}

tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_arguments
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.tmp
file rename -force $build_dir/1_synth.v.tmp $build_dir/1_synth.v
