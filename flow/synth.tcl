# Synthesis of one level (yosys -c flow/synth.tcl), netlist in build/LEVEL/1_synth.v

yosys -import
source flow/config.tcl

set design $::env(DESIGN)
set rtl_files $::env(RTL_FILES)
file mkdir $build_dir/reports

# Cell views
set liberty_files [cell_libraries SS $synthesis_flavours]
foreach file [concat $liberty_files $macro_libraries] {
  read_liberty -lib $file
}
# The clock-gate wrapper names the RVT gate, so its view is read as well.
read_liberty -lib [lindex [cell_libraries SS RVT] end]
set dont_use_arguments {}
foreach pattern $synthesis_dont_use {
  lappend dont_use_arguments -dont_use $pattern
}

# Elaboration
# A hardened partition below this level stays a black box, its Liberty view
# read above like a macro's.
set slang_arguments [list --top $design --ignore-assertions]
if {[info exists ::env(BLACKBOXES)]} {
  foreach module $::env(BLACKBOXES) {
    lappend slang_arguments --blackboxed-module $module
  }
  foreach file $::env(BLACKBOX_LIBERTY) {
    read_liberty -lib $file
  }
}
read_slang {*}$slang_arguments {*}$rtl_files
hierarchy -check -top $design

# Register arrays
# Each array of registers (the channel buffer's entry, the ingest sums) is
# mapped to one flop word per element before synth, as sign-off reads the
# RTL. The memory pass inside synth merges neighbouring write ports into wide
# words (entry[1] then holds entries 4 to 7) and turns read registers into
# unnamed address flops, so the flops lose their RTL names. The opt ahead of
# the mapping folds constant writes, which keeps the arrays as small as before.
yosys proc
opt
memory_collect
memory_map

# Generic synthesis
# Booth multipliers and no ABC pass here, so the delay script below sees the
# whole of each datapath. FSM recoding stays off, because it replaces state
# registers by new ones without their RTL names, which the equivalence check
# needs.
synth -top $design -flatten -booth -noabc -nofsm
opt_clean -purge

# Register clock gates
# Every enable group becomes one ICG. Its test enable is tied low here and
# joined to scan_en in the database, with the scan flops.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE

# Register names
splitnets
yosys rename -wire t:*DFF*

# Adders
# The kit's full and half adders (FAx1, HAxp5) are on unless ADDER_MAP=0.
# Their outputs are inverted, and the kit's map put an inverter behind each,
# 14,100 of the partition's 92,000 cells. A full adder fed with inverted
# inputs drives true outputs, so flow/adder_polarity.py picks that mode for
# each full adder where it saves inverters between adders, flops and ports.
# Half adders keep true inputs, which their carry needs. Left to ABC, they
# came back as ripple carries 90 ps slower on the ingest sums.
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

# Flops
set sequential_liberty [lsearch -inline $liberty_files *SEQ*]
dfflibmap -liberty $sequential_liberty {*}$dont_use_arguments
opt
setundef -zero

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
# The merged-library cache in /tmp is shared by every Yosys run on the machine
# and keeps a bad merge once one is written, so each run merges afresh.
libcache -scl -disable
abc -script $abc_script {*}$liberty_arguments {*}$dont_use_arguments \
  -constr $constraints -D 941

# Netlist clean-up
splitnets
opt_clean -purge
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
