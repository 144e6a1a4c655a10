# instances of a macro, by name
proc macros_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  if {![llength $names]} {
    error "no instance of $master"
  }
  return [lsort -dictionary $names]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_size {master} {
  set master [[ord::get_db] findMaster $master]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# place and fix a macro with its lower left corner at x y
proc place_fixed {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
