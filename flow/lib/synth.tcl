# Synthesis

yosys -import
source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
set out $::env(BUILD_DIR)

# Read cell and macro views
set cell_liberty {}
foreach flavor $synth_flavors {
  lappend cell_liberty {*}[cell_libs $flavor slow]
}
set macro_liberty {}
foreach master $macro_masters {
  lappend macro_liberty [macro_lib $master slow]
}
foreach lib [concat $cell_liberty $macro_liberty] {
  read_liberty -lib $lib
}

# Read RTL
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
if {[info exists ::env(NORM_LANES)] && $::env(NORM_LANES) ne ""} {
  lappend slang_args -G NORM_LANES=$::env(NORM_LANES)
}
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design

# Elaborate and optimize
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v

# Name flops after their registers
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# Map flops from the first flavor
# DFFHQx4 has no scan twin, so it stays out and every flop maps to DFFHQN.
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
set flop_liberty [lindex [cell_libs [lindex $synth_flavors 0] slow] end]
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt
setundef -zero

# Map logic for the clock period
# ABC sees no wires, fanout trees or port budgets, so it is given two thirds of the period.
# Targets from 450 to 629 ps gave the same netlist; 786 ps left the normalizer 90 ps slower.
set abc_target [expr {round($clock_period * 2 / 3)}]
set constraint_file $out/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_[lindex $synth_flavors 0]"
puts $handle "set_load 3.9"
close $handle
set liberty_args {}
foreach lib $cell_liberty {
  lappend liberty_args -liberty $lib
}
abc -D $abc_target -constr $constraint_file {*}$liberty_args {*}$dont_use_args

# Tie constants and buffer feedthroughs
set flavor [lindex $synth_flavors 0]
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$flavor H -locell TIELOx1_ASAP7_75t_$flavor L
insbuf -buf BUFx2_ASAP7_75t_$flavor A Y

# Check and report
check -assert -mapped
set stat_args {}
foreach lib [concat $cell_liberty $macro_liberty] {
  lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_args

# Write netlist
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v.tmp
file rename -force $out/synth.v.tmp $out/synth.v
