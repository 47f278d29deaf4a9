# donkey_chk synthesis

yosys -import
source flow/donkey_chk/setup.tcl
source flow/lib/libs.tcl

set out_dir $build_dir/synth
set report_dir $build_dir/reports
file mkdir $out_dir $report_dir
set rtl_files $::env(SYNTH_FILES)

# read cells and macros as black boxes
set synth_libs [lib_files ss $synth_vts]
set cell_libs [concat [lib_files ss $place_vts] [list $macro_lib]]
foreach lib $cell_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# elaborate
read_slang --threads $threads --top $design -D SYNTHESIS --ignore-assertions \
  --blackboxed-module $macro_master {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# coarse synthesis, flat
synth -flatten -top $design -run :fine
synth -top $design -run fine:check -noabc
chformal -remove
delete t:\$print

# name flops after their registers
splitnets
yosys rename -wire t:\$_*DFF*
yosys rename -wire t:\$_*DLATCH*
opt -purge

# map flops (no adder map: ABC sizes the carry chains for delay)
set dont_use_args {}
foreach pattern $dont_use_synth {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [seq_lib_file ss $flop_vt] {*}$dont_use_args
opt
setundef -zero

# map logic for the clock period at the slow corner
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_R"
puts $channel "set_load 3.898"
close $channel
set lib_args {}
foreach lib $synth_libs {
  lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$lib_args {*}$dont_use_args \
  -constr $constraint_file -D $synth_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf {*}$min_buffer

# change the freeze netlist as the RTL was changed after it
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.freeze.v
exec python3 $::env(NETLIST_ECO) $out_dir/$design.freeze.v $out_dir/$design.eco.v >@ stdout
design -reset
foreach lib $cell_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_verilog $out_dir/$design.eco.v
hierarchy -check -top $design

# check and report
tee -o $report_dir/synth_check.txt check
set stat_args {}
foreach lib $cell_libs {
  lappend stat_args -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
tee -q -o $report_dir/synth_stat.json stat -json {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v.tmp
file rename -force $out_dir/$design.v.tmp $out_dir/$design.v
