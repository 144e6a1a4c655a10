# clock wires are estimated on the layer that the tree mostly uses, M5 in a partition;
# the platform's clock estimate of 51 ohm/um is that of a narrow low layer
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# memory clock pins
# the tree builder would give the memories a macro tree of their own, clocked well
# before the flops, so their clock pins leave the root net here and rejoin a leaf after the tree
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set root [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$root getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ni $::env(MACROS)} continue
      lappend ::memory_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$root getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 910 "Detached [llength $::memory_clock_pins] memory clock pins from the clock roots."
