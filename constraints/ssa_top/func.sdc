source /opt/signoff/sdc.tcl

# core clock
set period 943
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# register port clock
set cfg_period 8000
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the activation banks have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# scan_en is low in functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# load port
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 425 [get_ports {ld_valid ld_tag* ld_data*}]
set_input_delay {*}$core -min 0 [get_ports {ld_valid ld_tag* ld_data*}]
set_output_delay {*}$core -max 425 [get_ports ld_ready]
set_output_delay {*}$core -min 0 [get_ports ld_ready]

# drain port
set_input_delay {*}$core -max 380 [get_ports dr_ready]
set_input_delay {*}$core -min 0 [get_ports dr_ready]
set_output_delay {*}$core -max 380 [get_ports {dr_valid dr_last dr_data*}]
set_output_delay {*}$core -min 0 [get_ports {dr_valid dr_last dr_data*}]

# register port
set cfg [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg -max 4000 [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg -min 0 [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg -max 4000 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg -min 0 [get_ports {cfg_ack cfg_rdata*}]

# register port crossings
# the clocks are asynchronous: address and write data enter core_clk flops directly,
# the request through a two-stage synchronizer and cfg_rst_n through the reset
# synchronizer of the bridge; the master holds them for the whole handshake, so each
# has to settle only within one cfg_clk period of its launch
set_max_delay -ignore_clock_latency $cfg_period -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# read data and the acknowledge leave core_clk flops in the same cycle, and the
# acknowledge passes a two-stage synchronizer before the read data is taken;
# one core_clk period keeps the synchronizer's input short
set_max_delay -ignore_clock_latency $period -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# core reset
# core_rst_n is asynchronous and reaches only the reset synchronizer of
# core_clk, which releases it on the clock; the bound keeps its assertion
# within one cycle
set_max_delay -ignore_clock_latency $period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# scan
# scan_en is held in both modes; the flow frees it and repairs the enable
# tree against the whole period
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# chain 23 runs on cfg_clk and the others on core_clk
set chains {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend chains $chain
}
set core_in [get_ports [lmap chain $chains {format {scan_in[%d]} $chain}]]
set core_out [get_ports [lmap chain $chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core -max 0 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 0 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$cfg -max 0 [get_ports {scan_in[23]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$cfg -max 0 [get_ports {scan_out[23]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[23]}]

# the chains carry data only in shift mode, where shift.sdc times them;
# with scan_en low no register captures scan_in and nothing reads scan_out
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
