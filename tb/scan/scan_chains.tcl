set block [ord::get_db_block]
set level [$block getName]
set output $::env(OUTPUT)
file mkdir $output

proc is_scan_flop {master} {
  return [regexp {^SDF[HL]x} $master]
}

proc is_flop {master} {
  return [regexp {^(SDF|DFF)} $master]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return "NULL"
}

# port that drives a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "none"
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return "[[$inst getMaster] getName]"
    }
    set net [$input getNet]
  }
  return "none"
}

# chains of the hardened blocks, from their own run of this script
set partitions [dict create]
if {[info exists ::env(PARTITION_CHAINS)]} {
  foreach {name file} $::env(PARTITION_CHAINS) {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      if {[lindex $line 0] eq "chain"} {
        lassign $line - chain clock length parity
        dict set partitions $name $chain [list $length $parity]
      }
    }
    close $channel
  }
}

# walk one chain from its scan_out port back to a scan_in port. buffers and hold
# cells pass, inverters and QN outputs invert, and a lockup latch adds no cycle
proc trace_chain {chain} {
  global block partitions
  # every element in the order that the walk meets it, from scan_out back to scan_in
  set elements {}
  set length 0
  set parity 0
  set visited [dict create]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set clock ""
  while {1} {
    if {$net eq "NULL"} {
      return [list error "an unconnected net" $elements]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list error "net [$net getName] without a driver" $elements]
    }
    if {[string match *dbBTerm* $driver]} {
      set name [$driver getName]
      if {$name ne "scan_in\[$chain\]"} {
        return [list error "port $name instead of scan_in\[$chain\]" $elements]
      }
      break
    }
    set inst [$driver getInst]
    if {[dict exists $visited [$inst getName]]} {
      return [list error "a loop through [$inst getName]" $elements]
    }
    dict set visited [$inst getName] 1
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[is_scan_flop $master] && $pin eq "QN"} {
      lappend elements [list flop [$inst getName]]
      incr length
      set parity [expr {!$parity}]
      if {$clock eq ""} {
        set clock [clock_port [$inst findITerm CLK]]
      }
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^D[HL]Lx} $master]} {
      lappend elements [list lockup [$inst getName]]
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master]} {
      set parity [expr {!$parity}]
      lappend elements [list inverter [$inst getName]]
      set net [[$inst findITerm A] getNet]
    } elseif {[dict exists $partitions $master] && [regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
      if {![dict exists $partitions $master $inner]} {
        return [list error "[$inst getName]/$pin, whose chain is broken inside $master" $elements]
      }
      lassign [dict get $partitions $master $inner] inner_length inner_parity
      incr length $inner_length
      set parity [expr {$parity ^ $inner_parity}]
      lappend elements [list partition [$inst getName] $master $inner $inner_length]
      if {$clock eq ""} {
        set clock [clock_port [$inst findITerm core_clk]]
      }
      set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
    } else {
      return [list error "[$inst getName]/$pin ($master)" $elements]
    }
  }
  return [list ok $length $parity $clock [lreverse $elements]]
}

# the instances of one kind of element in a chain's list
proc instances_of {elements kind} {
  return [lmap element $elements {
    if {[lindex $element 0] ne $kind} continue
    lindex $element 1
  }]
}

# planted fault: the SI of the middle flop of one chain is tied low
if {[info exists ::env(BREAK_CHAIN)]} {
  source [file join [file dirname [info script]] break_chain.tcl]
}

set chains 0
while {[$block findBTerm "scan_out\[$chains\]"] ne "NULL"} {
  incr chains
}

set errors 0
set on_chain [dict create]
set report [open [file join $output chains.txt] w]
# the scan definition handed over with the level: each chain's elements in shift order
set definition [open [file join $output $level.scan] w]
puts $definition "# scan definition of $level, traced on its routed netlist by tb/scan/scan_chains.tcl (generated file)"
puts $definition [join {
  "# shift mode: scan_en high. Each chain runs from its scan_in port to its scan_out port through the"
  "# elements below, in shift order: flop (a scan flop, SI to QN, so each one inverts), lockup (a"
  "# lockup latch, no cycle), inverter (no cycle) and partition (instance, level, chain and length of"
  "# a hardened partition's chain, whose order that level's own scan definition gives). length counts"
  "# the cycles from scan_in to scan_out; inverting 1 means that scan_out shows scan_in inverted."
  "# Instance names are those of the level's routed netlist, where each is one escaped identifier"
} "\n"]
for {set chain 0} {$chain < $chains} {incr chain} {
  set result [trace_chain $chain]
  if {[lindex $result 0] ne "ok"} {
    set flops [instances_of [lindex $result 2] flop]
    puts "SCAN ERROR: chain $chain from scan_out\[$chain\] stops at [lindex $result 1],\
      after [llength $flops] flops"
    foreach flop $flops {
      dict set on_chain $flop $chain
    }
    puts $report "broken $chain"
    incr errors
    continue
  }
  lassign $result - length parity clock elements
  set flops [instances_of $elements flop]
  set latches [instances_of $elements lockup]
  set segments [lmap element $elements {
    if {[lindex $element 0] ne "partition"} continue
    format %s/%s [lindex $element 1] [lindex $element 3]
  }]
  puts $definition "chain $chain scan_in\[$chain\] scan_out\[$chain\] clock $clock length $length inverting $parity"
  foreach element $elements {
    # the database escapes the brackets in a name, the netlist writes it as one escaped identifier
    puts $definition "  [string map {\\ {}} [join $element { }]]"
  }
  puts $definition "end"
  if {![llength $segments]} {
    set segments "-"
  }
  foreach flop $flops {
    set inst [$block findInst $flop]
    if {$inst ne "NULL" && [clock_port [$inst findITerm CLK]] ne $clock} {
      puts "SCAN ERROR: chain $chain on $clock holds $flop, which is clocked from [clock_port [$inst findITerm CLK]]"
      incr errors
    }
    if {[dict exists $on_chain $flop]} {
      puts "SCAN ERROR: $flop is on chains [dict get $on_chain $flop] and $chain"
      incr errors
    }
    dict set on_chain $flop $chain
  }
  puts $report "chain $chain $clock $length $parity [llength $latches] [join $segments ,]"
  puts [format "chain %2d on %-8s %5d flops, %s, %d lockup latches, through %s" $chain $clock $length \
    [expr {$parity ? "inverting" : "not inverting"}] [llength $latches] [join $segments ,]]
}

# every scan flop of the level must be on a chain
set off_chain {}
set kept [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_scan_flop $master]} {
    if {![dict exists $on_chain [$inst getName]]} {
      lappend off_chain [$inst getName]
    }
  } elseif {[is_flop $master]} {
    dict incr kept $master
  }
}
if {[llength $off_chain]} {
  puts "SCAN ERROR: [llength $off_chain] scan flops are on no chain, among them [join [lrange $off_chain 0 2] {, }]"
  incr errors
}

# a net that carries a port's name off the port is written as a second driver of that port
foreach bterm [$block getBTerms] {
  set named [$block findNet [$bterm getName]]
  if {$named ne "NULL" && $named ne [$bterm getNet]} {
    set driver [driver_of $named]
    if {$driver ne "NULL" && [string match *dbITerm* $driver]} {
      set driver "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
    }
    puts "SCAN ERROR: net [$bterm getName] is not on port [$bterm getName], so the written netlist drives the port from $driver too"
    incr errors
  }
}

dict for {master count} $kept {
  puts "off the chains by design: $count $master"
}
puts $report "errors $errors"
close $report
close $definition

# netlist for the simulation
write_verilog [file join $output $level.v]

# wrapper with the clocks and scan ports. other inputs are held inactive, since
# every chain flop takes SI while scan_en is high
set inputs [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  regsub {\[\d+\]$} [$bterm getName] {} name
  dict set inputs $name 1
}
set wrapper [open [file join $output scan_dut.sv] w]
puts $wrapper "module scan_dut ("
puts $wrapper "  input  logic core_clk,"
puts $wrapper "  input  logic cfg_clk,"
puts $wrapper "  input  logic scan_en,"
puts $wrapper "  input  logic \[[expr {$chains - 1}]:0\] scan_in,"
puts $wrapper "  output wire \[[expr {$chains - 1}]:0\] scan_out"
puts $wrapper ");"
puts $wrapper ""
puts $wrapper "  $level dut ("
set connections {}
foreach name [lsort [dict keys $inputs]] {
  if {$name in {core_clk cfg_clk scan_en scan_in}} {
    lappend connections "    .$name ($name)"
  } elseif {[string match *_n $name]} {
    lappend connections "    .$name ('1)"
  } else {
    lappend connections "    .$name ('0)"
  }
}
lappend connections "    .scan_out (scan_out)"
puts $wrapper [join $connections ",\n"]
puts $wrapper "  );"
puts $wrapper ""
puts $wrapper "endmodule"
close $wrapper
