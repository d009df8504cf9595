read_db $::env(CI_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set report [open $::env(CI_REPORT) w]

# macros: placed and fixed, inside the core, on the manufacturing grid, clear of each other
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend illegal "$name is [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend illegal "$name outside the core"
  }
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend illegal "$name off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$other getId] > [$inst getId] && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
         [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] } {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
puts $report "macros [llength $macros]"
puts $report "illegal_macros [llength $illegal]"
foreach item $illegal {
  puts $report "  $item"
}

# supply pins: each on a net of its own kind
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if { $kind ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $kind } {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts $report "unconnected_supply_pins [llength $loose]"
foreach item [lrange $loose 0 19] {
  puts $report "  $item"
}

# signal nets with two or more pins and no routed wire
set unrouted {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
    continue
  }
  set pins [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
  if { $pins >= 2 && [$net getWire] == "NULL" } {
    lappend unrouted [$net getName]
  }
}
puts $report "unrouted_nets [llength $unrouted]"
foreach item [lrange $unrouted 0 19] {
  puts $report "  $item"
}
close $report
