source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {$::env(ABSTRACT_STAGE) eq "final"} {
  read_db $::env(LEVEL_RESULTS)/6_final.odb
} else {
  read_db $::env(LEVEL_RESULTS)/3_place.odb
}
source $::env(PLATFORM_DIR)/setRC.tcl

# write_timing_model counts a port's driving cell into the port's arcs: the clock port's into
# every arc, a data port's into its own setup and hold figures (5.3 ps of BUFx4 at scan_in[0] of
# ssa_tile, fast corner), where the top's own driver and wire are timed again. So the view is
# written from a copy of the level's SDC without set_driving_cell. It also leaves out the SDC's
# derates, so the top's sign-off reads the pins' figures without them; flat timing covers that
set file [open $::env(SDC_FILE)]
set text [read $file]
close $file
if {![regsub -all -line {^\s*set_driving_cell\s[^\n]*$} $text {} text]} {
  error "no set_driving_cell in $::env(SDC_FILE)"
}
if {[string first set_driving_cell $text] >= 0} {
  error "a set_driving_cell is left in the copy of $::env(SDC_FILE)"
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
set view $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $view

# the view's pins carry no limit on their transition, so the top would neither repair nor check
# the slew at a partition's pins, where the level's own cells take it or drive it. The view states
# the limit of the kit's cells for this corner, in the time unit of both
proc kit_max_transition {corner} {
  set limit ""
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    if {![string match */asap7sc7p5t_* $file]} continue
    set channel [open $file rb]
    if {[string match *.gz $file]} {
      zlib push gunzip $channel
    }
    set head [read $channel 20000]
    close $channel
    if {![regexp {time_unit\s*:\s*"1ps"} $head] || ![regexp {default_max_transition\s*:\s*([0-9.]+)} $head -> value]} {
      utl::error FLW 940 "No default_max_transition in ps in $file."
    }
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
  if {$limit eq ""} {
    utl::error FLW 941 "No cell library of the kit for corner $corner."
  }
  return $limit
}
set limit [kit_max_transition $corner]
set file [open $view]
set text [read $file]
close $file
if {![regsub {(\n\s*time_unit\s*:\s*"1ps";)} $text "\\1\n  default_max_transition : $limit;" text]} {
  utl::error FLW 942 "No time unit of 1ps in $view."
}
# the default binds the outputs only, so each input states it too
set inputs [regsub -all {(\n(\s*)direction\s*:\s*input;)} $text "\\1\n\\2max_transition : $limit;" text]
if {$inputs == 0} {
  utl::error FLW 944 "No input pin in $view."
}
set file [open $view w]
puts -nonewline $file $text
close $file
utl::info FLW 943 "$view: max_transition $limit ps, the default and on $inputs inputs."
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
