source $::env(FLOW_SCRIPTS)/cts_setup.tcl

# partition clock pins
# the tree builder would put the partitions on a macro tree and delay every register of the top to
# match their latency; their pins leave the root here, and a buffer of their own feeds each after the tree
set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getNet]
foreach iterm [$root getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
  }
}
