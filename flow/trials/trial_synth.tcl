yosys -import

set top $::env(TRIAL_TOP)
set vt $::env(TRIAL_VT)
set cell_suffix [string index $vt 0]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# abc runs in a directory of its own, so the output path is made absolute
set out_dir [file normalize $::env(TRIAL_OUT_DIR)]

# slow corner cells of one flavour, macros as black boxes
set cell_libs [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_2*.lib*]
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs {*}$::env(TRIAL_BOX_LIBS)
read_slang --ignore-assertions --top $top {*}$::env(TRIAL_SOURCES)
hierarchy -check -top $top

# no abc here and no platform adder map
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
yosys rename -wire

# dont_use as the platform, plus the flop that has no scan twin
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_2*.lib] {*}$dont_use
opt

# abc with the flow's speed script, driver and load as the platform sets them
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$cell_suffix"
puts $constraints "set_load 3.898"
close $constraints

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use -constr $out_dir/abc.constr -D 943
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$cell_suffix H -locell TIELOx1_ASAP7_75t_$cell_suffix L

tee -o $out_dir/stat.txt stat {*}$liberty_args
check -assert
write_verilog -noattr -noexpr -nohex -nodec $out_dir/netlist.v
