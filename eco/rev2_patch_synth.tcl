yosys -import
source flow/settings.tcl

set out_dir $::env(REV2_BUILD)
file mkdir $out_dir
set cell_lib [lindex $libs(slow) 0]
read_liberty -lib -overwrite $cell_lib

read_verilog -sv eco/rev2_patch.v
hierarchy -check -top rev2_patch
synth -flatten -top rev2_patch -run :fine
synth -top rev2_patch -run fine:check
opt -purge

# same cells and mapping as the release's synthesis
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}
set constraints $out_dir/patch_abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load_ff"
close $file
abc -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c" -liberty $cell_lib {*}$dont_use_args \
  -constr $constraints -D $synth_period_ps
splitnets -ports
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
check -assert -mapped
tee -o $out_dir/patch_stat.txt stat -liberty $cell_lib
write_verilog -noattr $out_dir/patch.v
write_json $out_dir/patch.json
