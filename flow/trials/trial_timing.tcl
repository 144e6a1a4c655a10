set vt $::env(TRIAL_VT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir $::env(TRIAL_OUT_DIR)

foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_2*.lib*] {
  read_liberty $lib
}
foreach lib $::env(TRIAL_BOX_LIBS) {
  read_liberty $lib
}
read_verilog $out_dir/netlist.v
link_design $::env(TRIAL_TOP)

# one ideal clock, the gated branches included
create_clock -name core_clk -period 943 [get_ports $::env(TRIAL_CLOCKS)]
set_clock_uncertainty -setup 30 [get_clocks core_clk]

# partition inputs come from registers in the top
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell DFFHQNx2_ASAP7_75t_[string index $vt 0] -from_pin CLK -pin QN $data_inputs
set_input_delay 0 -clock core_clk $data_inputs

report_checks -path_delay max -digits 1 > $out_dir/timing.txt

# register to register through the multiplier, then through the partial sum adder
set summary [open $out_dir/slack.txt w]
foreach {stage pattern} {product *product*/D partial_sum *psum_out*/D} {
  set endpoints [get_pins $pattern]
  set path [find_timing_paths -path_delay max -from [all_registers] -to $endpoints]
  puts $summary "$stage [format %.1f [get_property $path slack]]"
  report_checks -path_delay max -from [all_registers] -to $endpoints -fields {fanout cap slew} -digits 1 >> $out_dir/timing.txt
}
close $summary
