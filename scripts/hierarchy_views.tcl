# netlist and parasitics of one level for flat timing across the hierarchy
# usage: ODB=.../6_final.odb NETLIST=level.v SPEF=level.spef [PARASITICS=estimate] openroad -exit -no_init scripts/hierarchy_views.tcl

read_db $::env(ODB)
set block [ord::get_db_block]

# cells without a logic view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {[$master isFiller] || [string match *TAP* [$master getType]] || [string match ENDCAP* [$master getType]] || !$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# parasitics
# a routed level is extracted with the platform's rules. A placed one gets the placement estimate,
# which serves only to try the scripts before the levels are routed.
set mode [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extract"}]
if {$mode eq "extract"} {
  set wired 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
  if {!$wired} {
    puts "FAIL $::env(ODB) has no routed wires to extract"
    exit 1
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(SPEF)
} elseif {$mode eq "estimate"} {
  set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach file [glob $library/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
      read_liberty $file
    }
  }
  foreach memory {fakeram7_256x32 fakeram7_64x28 fakeregfile_128x64} {
    read_liberty $library/$memory.lib
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF)
} else {
  puts "FAIL unknown PARASITICS $mode, extract or estimate"
  exit 1
}
