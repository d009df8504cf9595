# bits of a port, lowest index first
proc port_bits { name } {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if { $bterm_name == $name } {
      return [list $name]
    }
    if { [string first "$name\[" $bterm_name] == 0 &&
         [regexp {\[([0-9]+)\]$} $bterm_name -> index] } {
      lappend bits [list $index $bterm_name]
    }
  }
  if { $bits == {} } {
    utl::error FLW 921 "Port $name is missing."
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc interleave { first second } {
  set names {}
  foreach a $first b $second {
    lappend names {*}[concat $a $b]
  }
  return $names
}

# every port exactly once
proc check_pin_lists { names } {
  set listed {}
  foreach name $names {
    if { [dict exists $listed $name] } {
      utl::error FLW 922 "Port $name is listed twice."
    }
    dict set listed $name 1
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { ![dict exists $listed $name] } {
      utl::error FLW 923 "Port $name has no place in the pin plan."
    }
  }
}

# a row of pins from a start point, one step apart
proc place_pin_row { names layer x y step_x step_y } {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr { $x + $step_x }]
    set y [expr { $y + $step_y }]
  }
}
