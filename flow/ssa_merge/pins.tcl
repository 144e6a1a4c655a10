source $::env(FLOW_SCRIPTS)/pins.tcl

# tile outputs on the west edge, each tile's group facing where its bits arrive:
# tile1 and tile3 across the vertical channel, tile0 and tile2 along the centre channel
proc tile_group {tile} {
  set bits {}
  for {set column 0} {$column < 4} {incr column} {
    set index [expr {4 * $tile + $column}]
    lappend bits [lindex [bus in_valid] $index]
    lappend bits {*}[lrange [bus in_slot] [expr {2 * $index}] [expr {2 * $index + 1}]]
    lappend bits {*}[lrange [bus in_lane] [expr {4 * $index}] [expr {4 * $index + 3}]]
    lappend bits {*}[lrange [bus in_psum] [expr {20 * $index}] [expr {20 * $index + 19}]]
  }
  lappend bits [lindex [bus in_step_valid] $tile] [lindex [bus in_first] $tile] [lindex [bus in_last] $tile]
  lappend bits {*}[lrange [bus in_sample] [expr {5 * $tile}] [expr {5 * $tile + 4}]]
  # the south tiles are mirrored, so their pins run north to south
  if {$tile >= 2} {
    set bits [lreverse $bits]
  }
  return $bits
}
place_edge_pins [tile_group 3] west 0.03 0.24
place_edge_pins [tile_group 2] west 0.26 0.48
place_edge_pins [tile_group 0] west 0.52 0.74
place_edge_pins [tile_group 1] west 0.76 0.97

# clock from the quad centre
place_edge_pins [bus core_clk] west 0.49 0.51

# drain towards the east band
set drain [concat [bus drain_valid] [bus drain_ready] [bus drain_last] [bus drain_data]]
place_edge_pins $drain east 0.05 0.95

# control, status, reset and scan on the south edge, where the top's south strip arrives from the west band
set control [concat [bus rst] [bus scan_en] [bus scan_in] [bus scan_out] [bus drain_start] [bus drain_busy] \
  [bus sweep_busy] [bus pass_done] [bus err_lane] [bus err_slot]]
place_edge_pins $control south 0.05 0.45
