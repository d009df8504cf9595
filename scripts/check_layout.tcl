set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set passed 0
set failed 0

proc check { name ok detail } {
  global passed failed
  if { $ok } {
    incr passed
    puts "pass  $name: $detail"
  } else {
    incr failed
    puts "FAIL  $name: $detail"
  }
}

proc um { value } {
  return [ord::dbu_to_microns $value]
}

proc is_physical { master } {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc is_repeater { master } {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { ![is_physical $master] } {
    set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
    lappend cells $inst
  }
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr { $macro_area + [um [$box getDX]] * [um [$box getDY]] }]
}
set free_area [expr { [um [$core dx]] * [um [$core dy]] - $macro_area }]

# starting utilization, with scan flops counted at the size that synthesis gave
if { $stage == "floorplan" } {
  set scan_growth 0.0
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if { [regexp {^SDFHx([123])_ASAP7_75t_(R|L|SL)$} $name -> size vt] } {
      set plain [[ord::get_db] findMaster DFFHQNx${size}_ASAP7_75t_$vt]
      set scan_growth [expr { $scan_growth + [um [[$inst getMaster] getWidth]] * 0.27 \
        - [um [$plain getWidth]] * 0.27 }]
    }
  }
  set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
  set start [expr { ($cell_area - $scan_growth + $macro_area) / $core_area }]
  if { $level == "aclr_path" } {
    check utilization [expr { abs($start - 0.63) <= 0.02 }] \
      [format "%.1f%% of the core in cells and macros at the start, target 63%%" [expr { 100 * $start }]]
  } else {
    set start [expr { ($cell_area - $scan_growth) / $free_area }]
    check utilization [expr { $start <= 0.63 }] \
      [format "%.1f%% of the core less its macros at the start, at most 63%%" [expr { 100 * $start }]]
  }
} else {
  set placed [expr { $cell_area / $free_area }]
  check utilization [expr { $placed <= 0.80 }] \
    [format "%.1f%% of the core less its macros as placed, at most 80%%" [expr { 100 * $placed }]]
  set unplaced 0
  foreach inst $cells {
    if { ![$inst isPlaced] } {
      incr unplaced
    }
  }
  check placed [expr { $unplaced == 0 }] "$unplaced cells unplaced"
}

# macros: upright, inside the core, pins on M4 facing at least 14 um of free rows
set halo 2.0
set bad {}
set memories 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set master [[$inst getMaster] getName]
  if { $master == "aclr_path" } {
    continue
  }
  incr memories
  if { $orient ni {R0 MY} } {
    lappend bad "$name is $orient"
    continue
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
       [$box yMax] > [$core yMax] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend bad "$name outside the core or not fixed"
  }
  # the pin side: west for R0, east for MY
  if { $orient == "R0" } {
    set face_x1 [expr { [$box xMin] - [ord::microns_to_dbu 14.0] }]
    set face_x2 [$box xMin]
  } else {
    set face_x1 [$box xMax]
    set face_x2 [expr { [$box xMax] + [ord::microns_to_dbu 14.0] }]
  }
  if { $face_x1 < [$core xMin] || $face_x2 > [$core xMax] } {
    lappend bad "$name has its pins to the core edge"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$other_box xMax] > $face_x1 && [$other_box xMin] < $face_x2 &&
         [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax] } {
      lappend bad "$name faces [$other getName] closer than 14 um"
    }
  }
}
check macros [expr { [llength $bad] == 0 }] \
  [expr { [llength $bad] ? [join $bad "; "] : "$memories memories upright, fixed, pins to the logic" }]

# keep-outs: no cell within the halo of a macro
set intruders 0
if { $stage == "place" } {
  foreach inst $macros {
    set box [$inst getBBox]
    set margin [ord::microns_to_dbu [expr { $halo - 0.05 }]]
    set x1 [expr { [$box xMin] - $margin }]
    set y1 [expr { [$box yMin] - $margin }]
    set x2 [expr { [$box xMax] + $margin }]
    set y2 [expr { [$box yMax] + $margin }]
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if { [$cell_box xMax] > $x1 && [$cell_box xMin] < $x2 && [$cell_box yMax] > $y1 &&
           [$cell_box yMin] < $y2 } {
        incr intruders
      }
    }
  }
  check keep-outs [expr { $intruders == 0 }] "$intruders cells within $halo um of a macro"
}

# pins
set die_w [um [$die xMax]]
set die_h [um [$die yMax]]
set top_layer_name ""
if { [file exists $::env(CHECK_LIMITS)] } {
  set limits [read [open $::env(CHECK_LIMITS)]]
  regexp {\ntop_layer *= *"([^"]+)"} $limits -> top_layer_name
}
set top_level [[$tech findLayer $top_layer_name] getRoutingLevel]
proc pin_box { bterm } {
  set pin [lindex [$bterm getBPins] 0]
  return [lindex [$pin getBoxes] 0]
}
set misplaced {}
set high_pins {}
set ddc_x {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set box [pin_box $bterm]
  if { $box == "" } {
    lappend misplaced "$name unplaced"
    continue
  }
  if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
    lappend high_pins $name
  }
  set x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  if { $level == "aclr_path" } {
    set east [expr { $x >= $die_w - 0.5 && $y >= 0.4 * $die_h }]
    set north [expr { $y >= $die_h - 0.5 && $x >= 0.75 * $die_w }]
    if { !$east && !$north } {
      lappend misplaced "$name at $x $y"
    }
  } elseif { [string match ddc* $name] } {
    if { $y > 0.5 } {
      lappend misplaced "$name off the south edge"
    }
    if { [regexp {^ddc([0-3])_data} $name -> path] } {
      lappend ddc_x [list $path $x]
    }
  } elseif { $x > 0.5 } {
    lappend misplaced "$name off the west edge"
  }
}
check pin-sides [expr { [llength $misplaced] == 0 }] \
  [expr { [llength $misplaced] ? [join [lrange $misplaced 0 9] "; "] : "every port on its edge" }]
check pin-layers [expr { [llength $high_pins] == 0 }] "[llength $high_pins] pins above $top_layer_name"
if { $level == "aare_aclr" } {
  set order_ok 1
  foreach item $ddc_x {
    lassign $item path x
    foreach other $ddc_x {
      lassign $other other_path other_x
      if { $other_path > $path && $other_x < $x } {
        set order_ok 0
      }
    }
  }
  check ddc-order $order_ok "DDC pins west to east in path order"
}

# routing layers of the flow against the limits
set max_level [$block getMaxRoutingLayer]
if { $max_level > 0 } {
  set max_name [[$tech findRoutingLayer $max_level] getName]
} else {
  set max_name unset
}
check routing-layers [expr { $max_name == $top_layer_name }] \
  "signals routed up to $max_name, limit $top_layer_name"

# the top: partitions turned to the centre, channels no wider than 12 um
if { $level == "aare_aclr" } {
  set expected {u_path0 R0 u_path1 MX u_path2 R180 u_path3 MY}
  set turned {}
  dict for {name orient} $expected {
    set inst [$block findInst $name]
    if { $inst == "NULL" || [$inst getOrient] != $orient } {
      lappend turned $name
    }
  }
  check partitions [expr { [llength $turned] == 0 }] \
    [expr { [llength $turned] ? "wrong place or turn: $turned" : "four partitions turned to the centre" }]
  set p0 [[$block findInst u_path0] getBBox]
  set p1 [[$block findInst u_path1] getBBox]
  set row_gap [um [expr { [$p1 yMin] - [$p0 yMax] }]]
  set west_gap [um [expr { [$p0 xMin] - [$die xMin] }]]
  check channels [expr { $row_gap <= 12.0 + 1e-3 && $west_gap <= 12.0 + 1e-3 }] \
    [format "between the rows %.3f um, along the west edge %.3f um, at most 12" $row_gap $west_gap]
  if { $stage == "place" } {
    set p3 [[$block findInst u_path3] getBBox]
    set logic 0
    foreach cell $cells {
      set box [$cell getBBox]
      set in_row_channel [expr { [$box yMin] >= [$p0 yMax] && [$box yMax] <= [$p1 yMin] &&
        ([$box xMax] <= [$p0 xMax] || [$box xMin] >= [$p3 xMin]) }]
      set in_west_strip [expr { [$box xMax] <= [$p0 xMin] }]
      if { ($in_row_channel || $in_west_strip) && ![is_repeater [$cell getMaster]] } {
        incr logic
      }
    }
    check channel-cells [expr { $logic == 0 }] "$logic cells other than repeaters in the channels"
  }
}

# scan chains, traced from scan_in to scan_out through repeaters
proc next_in_chain { net } {
  set found {}
  set nets [list $net]
  set seen {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [string match "scan_out*" [$bterm getName]] } {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDFH* [[$inst getMaster] getName]] && $pin == "SI" } {
        lappend found $iterm
      } elseif { [$iterm isInputSignal] && [is_repeater [$inst getMaster]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return "undriven"
    }
    set inst [$driver getInst]
    set upstream ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if { $input != "NULL" && [$input getNet] != "NULL" } {
        set upstream [$input getNet]
        break
      }
    }
    if { $upstream == "" } {
      return "[$inst getName]"
    }
    set net $upstream
  }
  return "too deep"
}

if { $stage == "place" } {
  set scan_flops 0
  foreach inst $cells {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      incr scan_flops
    }
  }
  set first $::env(SCAN_CHAIN_BASE)
  set count $::env(SCAN_CHAINS)
  set longest 0
  set chained 0
  set problems {}
  set chain_clocks {}
  for { set chain $first } { $chain < $first + $count } { incr chain } {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
      lappend problems "scan_in\[$chain\] missing"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set roots {}
    set last ""
    while { 1 } {
      set next [next_in_chain $net]
      if { [llength $next] != 1 } {
        lappend problems "chain $chain breaks after $length flops"
        break
      }
      set item [lindex $next 0]
      if { [string match "*dbBTerm*" $item] } {
        if { [$item getName] != "scan_out\[$chain\]" } {
          lappend problems "chain $chain ends on [$item getName]"
        }
        break
      }
      set inst [$item getInst]
      incr length
      dict set roots [clock_root [[$inst findITerm CLK] getNet]] 1
      set last [$inst getName]
      set net [[$inst findITerm QN] getNet]
      if { $net == "NULL" || $length > 5000 } {
        lappend problems "chain $chain open at $last"
        break
      }
    }
    incr chained $length
    set longest [expr { max($longest, $length) }]
    if { [dict size $roots] != 1 } {
      lappend problems "chain $chain spans clocks [dict keys $roots]"
    } else {
      dict lappend chain_clocks [dict keys $roots] $chain
    }
    if { [string match "*sync_meta*" $last] } {
      lappend problems "chain $chain ends on the synchronizer stage $last"
    }
  }
  check chain-length [expr { $longest <= 500 }] "longest chain $longest flops, at most 500"
  check chain-cover [expr { $chained == $scan_flops }] "$chained of $scan_flops scan flops in $count chains"
  # the constraints time the last chain on ctrl_clk, where there is one
  if { [dict exists $chain_clocks ctrl_clk] } {
    set last [expr { $first + $count - 1 }]
    set on_ctrl [dict get $chain_clocks ctrl_clk]
    check chain-clocks [expr { $on_ctrl == [list $last] }] "chains on ctrl_clk: $on_ctrl, expected $last alone"
  }
  check chain-domains [expr { [llength $problems] == 0 }] \
    [expr { [llength $problems] ? [join [lrange $problems 0 9] "; "] : "one clock a chain, no synchronizer at an end" }]
}

puts "$level $stage: $passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
