source /opt/signoff/sdc.tcl

# core clock
set period 943
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register files have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# scan_en is low in functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
# each end of a partition path gets a quarter of the period after uncertainty,
# the channel between them the other half
set inside [expr {0.25 * ($period - 30)}]
set outside [expr {$period - 30 - $inside}]
set outside_reset [expr {0.5 * ($period - 30)}]
set clock [at_mean_arrival core_clk]

# tile outputs
set_input_delay {*}$clock -max $outside [get_ports in_*]
set_input_delay {*}$clock -min 10 [get_ports in_*]

# drain
set_input_delay {*}$clock -max $outside [get_ports {drain_start drain_ready}]
set_input_delay {*}$clock -min 10 [get_ports {drain_start drain_ready}]
set_output_delay {*}$clock -max $outside [get_ports {drain_valid drain_last drain_data* drain_busy}]
set_output_delay {*}$clock -min -10 [get_ports {drain_valid drain_last drain_data* drain_busy}]

# status
set_output_delay {*}$clock -max $outside [get_ports {sweep_busy pass_done err_*}]
set_output_delay {*}$clock -min -10 [get_ports {sweep_busy pass_done err_*}]

# reset
# rst fans out to every control flop unregistered, so the merge takes half of the path
set_input_delay {*}$clock -max $outside_reset [get_ports rst]
set_input_delay {*}$clock -min 10 [get_ports rst]

# scan
set_input_delay {*}$clock -max $outside_reset [get_ports scan_en]
set_input_delay {*}$clock -min 10 [get_ports scan_en]
set_input_delay {*}$clock -max $outside [get_ports scan_in*]
set_input_delay {*}$clock -min 10 [get_ports scan_in*]
set_output_delay {*}$clock -max $outside [get_ports scan_out*]
set_output_delay {*}$clock -min -10 [get_ports scan_out*]

# the chains carry data only in shift mode, where shift.sdc times them;
# with scan_en low no register captures scan_in and nothing reads scan_out
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
