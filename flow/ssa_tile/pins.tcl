source $::env(FLOW_SCRIPTS)/pins.tcl

# inputs on the north edge, the outer edge of the quad
set scan [concat [bus scan_en] [bus scan_in] [bus scan_out] [bus rst]]
place_edge_pins $scan north 0.02 0.06
set write [concat [bus wr_valid] [bus wr_addr] [bus wr_data] [bus pf_valid] [bus pf_block]]
place_edge_pins $write north 0.07 0.33
set activations [concat [bus act_valid] [bus act_block_valid] [bus act_first] [bus act_last] \
  [bus act_sample] [bus act_data]]
place_edge_pins $activations north 0.36 0.98

# outputs on the east edge, towards the merge, one column after another
set outputs {}
for {set column 0} {$column < 4} {incr column} {
  lappend outputs [lindex [bus out_valid] $column]
  lappend outputs {*}[lrange [bus out_slot] [expr {2 * $column}] [expr {2 * $column + 1}]]
  lappend outputs {*}[lrange [bus out_lane] [expr {4 * $column}] [expr {4 * $column + 3}]]
  lappend outputs {*}[lrange [bus out_psum] [expr {20 * $column}] [expr {20 * $column + 19}]]
}
lappend outputs {*}[bus out_step_valid] {*}[bus out_first] {*}[bus out_last] {*}[bus out_sample]
place_edge_pins $outputs east 0.05 0.95

# clock on the south edge, which faces the quad centre
place_edge_pins [bus core_clk] south 0.5 0.52
