# hold of the input ports timed against core_clk, for the change stage of the routed top, with a
# margin of its own. The change stage times the top on its partitions' views, and two things
# there read these port paths later than flat timing across the hierarchy does (run ssa_top-route-3):
# - the ports count from the register nearest the mean clock arrival. At the top that mean is
#   taken over the top's own registers, the partitions being blocks; over the whole engine it is
#   earlier, and flat timing read every port path 7.7 ps shorter at the fast corner;
# - a partition's view gives each input pin one hold figure, which at the scan inputs of u_tile2
#   read up to 12.6 ps short of the partition's own netlist and parasitics (scan_in[8] to [11]).
# So flat timing failed hold on port paths (ld_data[2] -4.7 ps, scan_in[8] -10.1 ps) that the top
# passed. The port's own net gets buffers next to its first load until the port's hold slack here
# reaches the margin, as long as its setup slack keeps the stage's setup margin. Where a buffer more
# on the port's net would miss setup, each endpoint that the port reaches with less than the margin
# of hold gets buffers of its own, next to the endpoint's pin, as long as that pin keeps the stage's
# setup margin: dr_ready kept 14.6 ps at its own net in run ssa_top-route-6, and flat timing read
# -4.6 ps from it to the drain port's last_taken register at the fast corner.
# Needs eco_slew.tcl (pin_location) sourced first.

# hold slack of the port's worst path to one pin, or INF
proc port_hold_to {port pin} {
  set paths [find_timing_paths -from $port -to $pin -path_delay min]
  if {![llength $paths]} {
    return INF
  }
  return [get_property [lindex $paths 0] slack]
}

# buffers next to the endpoints that the port reaches with less than the margin; returns their count
proc repair_port_hold_endpoints {port} {
  set margin $::env(ECO_PORT_HOLD_MARGIN_PS)
  set buffers 0
  set paths [find_timing_paths -from $port -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin]
  foreach pin [lsort -unique [lmap path $paths {get_full_name [get_property $path endpoint]}]] {
    set pin [get_pins $pin]
    for {set added 0} {$added < $::env(ECO_PORT_HOLD_MAX)} {incr added} {
      set hold [port_hold_to $port $pin]
      if {$hold eq "INF" || $hold >= $margin} break
      set net [get_nets -of_objects $pin]
      lassign [pin_location $pin] x y
      insert_buffer -buffer_cell $::env(ECO_PORT_HOLD_BUFFER) -net [get_full_name $net] -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_port_hold
      set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
      if {[llength $buffer] != 1 || [get_property $buffer ref_name] ne $::env(ECO_PORT_HOLD_BUFFER)} {
        utl::error FLW 965 "The buffer for [get_full_name $pin] does not drive it."
      }
      set setup [get_property $pin slack_max]
      if {$setup ne "INF" && $setup < $::env(ECO_SETUP_MARGIN_PS)} {
        remove_buffers [get_full_name $buffer]
        utl::warn FLW 966 "[get_full_name $pin] keeps hold [format %.1f $hold] ps from [get_full_name $port]:\
          a buffer more leaves setup at [format %.1f $setup] ps."
        break
      }
      incr buffers
    }
  }
  return $buffers
}

proc repair_port_hold {} {
  set margin $::env(ECO_PORT_HOLD_MARGIN_PS)
  set most $::env(ECO_PORT_HOLD_MAX)
  set buffers 0
  set ports 0
  set kept {}
  foreach pattern $::env(ECO_PORT_HOLD_PORTS) {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      set added 0
      while {$added < $most} {
        set hold [get_property $port slack_min]
        if {$hold eq "INF" || $hold >= $margin} break
        set net [get_nets [[[sta::sta_to_db_port $port] getNet] getName]]
        set loads [get_pins -of_objects $net -filter "direction==input"]
        if {[llength $loads] == 0} {
          utl::warn FLW 961 "Port $name drives no pin; its hold is left at [format %.1f $hold] ps."
          break
        }
        lassign [pin_location [lindex $loads 0]] x y
        insert_buffer -buffer_cell $::env(ECO_PORT_HOLD_BUFFER) -net [get_full_name $net] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_port_hold
        # the port's net now drives the new buffer alone (the name gets a suffix)
        set net [get_nets [[[sta::sta_to_db_port $port] getNet] getName]]
        set buffer [get_cells -of_objects [get_pins -of_objects $net -filter "direction==input"]]
        if {[llength $buffer] != 1 || [get_property $buffer ref_name] ne $::env(ECO_PORT_HOLD_BUFFER)} {
          utl::error FLW 963 "The buffer at port $name is not the port's only load."
        }
        set setup [get_property $port slack_max]
        if {$setup ne "INF" && $setup < $::env(ECO_SETUP_MARGIN_PS)} {
          remove_buffers [get_full_name $buffer]
          utl::warn FLW 962 "Port $name keeps hold [format %.1f $hold] ps: a buffer more leaves setup at\
            [format %.1f $setup] ps."
          break
        }
        incr buffers
        incr added
      }
      set hold [get_property $port slack_min]
      if {$hold ne "INF" && $hold < $margin} {
        set count [repair_port_hold_endpoints $port]
        if {$count} {
          utl::info FLW 964 "Port $name: $count buffers at its endpoints."
          incr buffers $count
          incr added $count
        }
      }
      if {$added} {
        incr ports
      }
      set hold [get_property $port slack_min]
      if {$hold ne "INF" && $hold < $margin} {
        lappend kept "$name [format %.1f $hold]"
      }
    }
  }
  utl::info FLW 960 "Port hold: $buffers buffers on $ports ports; [llength $kept] ports under\
    [format %.0f $margin] ps: [lrange $kept 0 9]"
}
