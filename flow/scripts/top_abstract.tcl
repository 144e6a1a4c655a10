source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {$::env(ABSTRACT_STAGE) eq "final"} {
  read_db $::env(LEVEL_RESULTS)/6_final.odb
} else {
  read_db $::env(LEVEL_RESULTS)/3_place.odb
}
source $::env(PLATFORM_DIR)/setRC.tcl

# write_timing_model counts the clock port's driving cell into every arc,
# so the view is written from a copy of the level's SDC without it
set file [open $::env(SDC_FILE)]
set text [read $file]
close $file
if {![regsub -all {(set_driving_cell[^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]} {
  error "no set_driving_cell on all_inputs in $::env(SDC_FILE)"
}
set sdc $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
read_sdc $sdc

# one view for both of the top's modes: the scan paths keep their arcs,
# and each top SDC holds scan_en and cuts the ports it does not time
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]

# the routed view carries the tree's latency in its clock pin's arcs
if {$::env(ABSTRACT_STAGE) eq "final"} {
  read_spef $::env(LEVEL_RESULTS)/6_final.spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# one corner a session, so that each view has its own clock-to-output
set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
