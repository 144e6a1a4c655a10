source $::env(FLOW_SCRIPTS)/pins.tcl

# load port on the west edge, beside the load unpack
set load [concat [bus ld_valid] [bus ld_ready] [bus ld_tag] [bus ld_data]]
place_edge_pins $load west 0.10 0.90

# clock entry, resets and register port at the southwest corner, under the west band
set register [concat [bus core_clk] [bus core_rst_n] [bus cfg_clk] [bus cfg_rst_n] [bus cfg_req] [bus cfg_we] \
  [bus cfg_addr] [bus cfg_wdata] [bus cfg_ack] [bus cfg_rdata]]
place_edge_pins $register south 0.01 0.08

# scan beside them, still in the west half of the south edge
set scan [concat [bus scan_en] [bus scan_in] [bus scan_out]]
place_edge_pins $scan south 0.09 0.16

# drain port on the east edge, beside the drain band
set drain [concat [bus dr_valid] [bus dr_ready] [bus dr_last] [bus dr_data]]
place_edge_pins $drain east 0.08 0.92
