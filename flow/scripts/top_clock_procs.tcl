# internal latency of each partition, from the max_clock_tree_path arc of its slow view
proc internal_latency {master} {
  set file [open $::env(ABSTRACTS)/$master/${master}_slow.lib]
  set text [read $file]
  close $file
  set pin [string first {pin("core_clk")} $text]
  if {$pin < 0 || ![regexp -start $pin {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
      $text -> latency]} {
    utl::error FLW 920 "No max_clock_tree_path on core_clk in the view of $master."
  }
  return $latency
}

proc arrival {iterm} {
  set pin [sta::find_pin [$iterm getName /]]
  return [get_property $pin arrival_max_rise]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock sinks, each block counted with its own latency
proc clock_sinks {latency} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {![dict exists $latency [$inst getName]]} continue
      # a register file's write clock has no arc that times it, so the timed terminal counts
      set iterm ""
      foreach terminal [dict get $::terminals [$inst getName]] {
        set candidate [$inst findITerm $terminal]
        set time [arrival $candidate]
        if {$time ne "" && $time != 0} {
          set iterm $candidate
        }
      }
      if {$iterm eq ""} {
        utl::error FLW 926 "No clock arrival at [$inst getName]."
      }
      set extra [dict get $latency [$inst getName]]
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
      set iterm [$inst findITerm CLK]
      set extra 0.0
    } else {
      continue
    }
    if {[$iterm getNet] eq "NULL" || [root_net [$iterm getNet]] ne $::core_root} continue
    set time [arrival $iterm]
    if {$time eq "" || $time == 0} continue
    lappend sinks [list $iterm [expr {$time + $extra}]]
  }
  return $sinks
}

# the net above, through buffers and clock gates
proc parent_net {net} {
  set driver [$net getFirstDriverInst]
  if {$driver eq "NULL"} {
    return ""
  }
  set master [[$driver getMaster] getName]
  if {[string match BUF* $master]} {
    return [[$driver findITerm A] getNet]
  }
  if {[string match ICG* $master]} {
    return [[$driver findITerm CLK] getNet]
  }
  return ""
}

# only the core clock's tree is balanced
proc root_net {net} {
  while {1} {
    set parent [parent_net $net]
    if {$parent eq "" || $parent eq "NULL"} {
      return [$net getName]
    }
    set net $parent
  }
}
proc insert_delay {net name {iterms {}}} {
  if {![llength $iterms]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend iterms $iterm
      }
    }
  }
  set loads [lmap iterm $iterms {sta::find_pin [$iterm getName /]}]
  set driver [$net getFirstDriverInst]
  set options {}
  if {$driver ne "NULL"} {
    set options [list -location [list [ord::dbu_to_microns [[$driver getBBox] xMin]] [ord::dbu_to_microns [[$driver getBBox] yMin]]]]
  }
  insert_buffer -net [$net getName] -load_pins $loads -buffer_cell [$::clock_buffer getName] \
    -buffer_name clkbuf_$name -net_name clknet_$name {*}$options
}
