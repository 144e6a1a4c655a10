source /opt/signoff/sdc.tcl

# shift clock
set period 10000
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

# scan_en is high for the whole of shift mode
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
set inside [expr {0.25 * ($period - 30)}]
set outside [expr {$period - 30 - $inside}]
set clock [at_mean_arrival core_clk]

# scan chains
set_input_delay {*}$clock -max $outside [get_ports scan_in*]
set_input_delay {*}$clock -min 10 [get_ports scan_in*]
set_output_delay {*}$clock -max $outside [get_ports scan_out*]
set_output_delay {*}$clock -min -10 [get_ports scan_out*]

# functional ports
set_input_delay {*}$clock -max $outside [get_ports {rst in_* drain_start drain_ready}]
set_input_delay {*}$clock -min 10 [get_ports {rst in_* drain_start drain_ready}]
set_output_delay {*}$clock -max $outside [get_ports {drain_valid drain_last drain_data* drain_busy sweep_busy pass_done err_*}]
set_output_delay {*}$clock -min -10 [get_ports {drain_valid drain_last drain_data* drain_busy sweep_busy pass_done err_*}]
