source /opt/signoff/sdc.tcl

# shift clocks
set period 10000
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name cfg_clk -period $period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the activation banks have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# scan_en is high for the whole of shift mode, and both resets are held released
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
# the tester takes half of the period outside the engine
set outside [expr {0.5 * $period}]
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# scan chains, chain 23 on cfg_clk and the others on core_clk
set chains {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend chains $chain
}
set core_in [get_ports [lmap chain $chains {format {scan_in[%d]} $chain}]]
set core_out [get_ports [lmap chain $chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core -max $outside $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $outside $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$cfg -max $outside [get_ports {scan_in[23]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$cfg -max $outside [get_ports {scan_out[23]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[23]}]

# functional ports
set_input_delay {*}$core -max $outside [get_ports {ld_valid ld_tag* ld_data* dr_ready}]
set_input_delay {*}$core -min 0 [get_ports {ld_valid ld_tag* ld_data* dr_ready}]
set_output_delay {*}$core -max $outside [get_ports {ld_ready dr_valid dr_last dr_data*}]
set_output_delay {*}$core -min 0 [get_ports {ld_ready dr_valid dr_last dr_data*}]
set_input_delay {*}$cfg -max $outside [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg -min 0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg -max $outside [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg -min 0 [get_ports {cfg_ack cfg_rdata*}]

# crossings between the clocks
# no chain crosses between core_clk and cfg_clk, so the paths between them are the functional
# crossings of func.sdc, into D pins that the scan enable leaves unselected; they keep the same
# bound of one period and no hold check
set_max_delay -ignore_clock_latency $period -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $period -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
