yosys -import
source flow/settings.tcl

set out_dir $build_dir
if {[info exists ::env(SYNTH_OUT)]} {
  set out_dir $::env(SYNTH_OUT)
}
file mkdir $out_dir
set cell_lib [lindex $libs(slow) 0]

# kit cells and macros as black boxes
foreach lib $libs(slow) {
  read_liberty -lib -overwrite $lib
}

# rtl
set sources [lsort [glob rtl/*.sv]]
set slang_args [list --top $design --ignore-assertions --compat=vcs]

# a lane count other than the core's default is set from a second top that
# the hierarchy step then drops.
set n_lanes ""
if {[info exists ::env(N_LANES)] && $::env(N_LANES) ne ""} {
  set n_lanes $::env(N_LANES)
  set override $out_dir/lanes_override.sv
  set file [open $override w]
  puts $file "module lanes_override;\n  defparam $design.u_core.N_LANES = $n_lanes;\nendmodule"
  close $file
  lappend slang_args --top lanes_override
  lappend sources $override
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $design

# generic synthesis
set synth_args [list -top $design -booth -noabc -extra-map +/choices/kogge-stone.v]
synth -flatten {*}$synth_args -run :fine
synth {*}$synth_args -run fine:check
chformal -remove
opt -purge

# registers are named after their output nets before mapping, so that the
# equivalence proofs can pair them with the RTL's.
splitnets
yosys rename -wire t:*DFF*

# flops
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# logic, mapped for delay at the clock period
# abc's own buffering is left out: placement removes those buffers and
# buffers again on the placed wires, so the netlist that equivalence and
# gate simulation judge keeps the structure that is placed.
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load_ff"
close $file
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
abc -script $abc_script -liberty $cell_lib {*}$dont_use_args -constr $constraints -D $synth_period_ps

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# reports
proc count {args} {
  regexp {(\d+) objects} [tee -q -s result.string select -count {*}$args] -> number
  return $number
}

proc area {args} {
  regexp {Chip area for module '[^']*': ([0-9.]+)} \
    [tee -q -s result.string stat -liberty $::cell_lib {*}$args] -> value
  return $value
}

set logic {t:sg13g2_* t:sg13g2_buf_* %d t:sg13g2_tie* %d t:sg13g2_IOPad* %d}
set macros [count t:RM_IHPSG13_*]
if {$n_lanes ne "" && $macros != 2 * $n_lanes + 1} {
  error "N_LANES=$n_lanes gave $macros macros"
}
set file [open $out_dir/1_synth_cells.txt w]
puts $file "logic_cells [count {*}$logic]"
puts $file "logic_area_um2 [area {*}$logic]"
puts $file "buffers [count t:sg13g2_buf_*]"
puts $file "ties [count t:sg13g2_tie*]"
puts $file "flops [count t:sg13g2_dfr*]"
puts $file "clock_gates [count t:sg13g2_slgcp_*]"
puts $file "macros $macros"
puts $file "pads [count t:sg13g2_IOPad*]"
close $file
tee -o $out_dir/synth_stat.txt stat -liberty $cell_lib
write_verilog -noexpr -noattr -nohex -nodec $out_dir/1_synth.v
