proc pin_is_repeater { inst } {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# The registers behind a port, found from the port through repeaters: a signal that enters
# must reach registers alone, on any pin but clock and scan, and a signal that leaves must be
# driven by a register. More than four registers make a distribution net, not a pin register
# (a reset takes two synchronizer flops in each of two domains). Returns the registers and the
# repeaters between them and the port, registers first.
proc pin_register_of { net entering } {
  set repeaters {}
  set registers {}
  set nets [list $net]
  while { [llength $nets] > 0 && [llength $repeaters] < 8 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $entering } {
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads $iterm
        }
      }
    } else {
      set loads [list [$net getFirstOutput]]
    }
    foreach iterm $loads {
      if { $iterm == "NULL" } {
        return {}
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [pin_is_repeater $inst] } {
        lappend repeaters $inst
        set next [expr { $entering ? [[$inst findITerm Y] getNet] : [[$inst findITerm A] getNet] }]
        if { $next == "NULL" } {
          return {}
        }
        lappend nets $next
      } elseif { [$master isBlock] || ![$master isSequential] } {
        return {}
      } elseif { $entering && [[$iterm getMTerm] getName] in {CLK SI SE} } {
        return {}
      } elseif { $inst ni $registers } {
        lappend registers $inst
      }
    }
  }
  if { [llength $nets] > 0 || [llength $registers] == 0 || [llength $registers] > 4 } {
    return {}
  }
  return [concat $registers [lreverse $repeaters]]
}

# Ports are the level's own pins and the pins of the hardened blocks named in blocks; a
# block's output enters this level. Returns a list of {x y cells} with the pin's centre.
proc pin_registers { blocks } {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set pins [$bterm getBPins]
    if { $net == "NULL" || [llength $pins] == 0 || [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set cells [pin_register_of $net [expr { [$bterm getIoType] == "INPUT" }]]
    if { [llength $cells] > 0 } {
      set box [[lindex $pins 0] getBBox]
      lappend found [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
        [expr { ([$box yMin] + [$box yMax]) / 2 }] $cells]
    }
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ni $blocks } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} } {
        continue
      }
      set cells [pin_register_of $net [$iterm isOutputSignal]]
      if { [llength $cells] > 0 } {
        lassign [$iterm getAvgXY] ok x y
        lappend found [list $x $y $cells]
      }
    }
  }
  return $found
}

# free stretches of each row line: the rows less fixed cells, macros and full blockages
proc pin_free_rows { } {
  set block [ord::get_db_block]
  set lines {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend lines [$box yMin] [list [$box xMin] [$box xMax] [$row getSite] [$row getOrient] [$box dy]]
  }
  set first [tcl::mathfunc::min {*}[dict keys $lines]]
  set height [lindex [dict get $lines $first] 0 4]
  set taken {}
  set boxes {}
  foreach inst [$block getInsts] {
    if { [$inst isPlaced] && [$inst getPlacementStatus] in {FIRM LOCKED COVER} } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # A pin register keeps 2 um from a full blockage, so that the ties and buffers that repair
  # puts beside it land outside the blockage too.
  set margin [ord::microns_to_dbu 2.0]
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] && [$blockage getMaxDensity] == 0 } {
      set box [$blockage getBBox]
      lappend boxes [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
        [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
    }
  }
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set y [expr { $first + max(0, ($y1 - $first) / $height) * $height }]
    for { } { $y < $y2 } { incr y $height } {
      dict lappend taken $y [list $x1 $x2]
    }
  }
  set free {}
  dict for {y pieces} $lines {
    set cuts [expr { [dict exists $taken $y] ? [dict get $taken $y] : {} }]
    foreach piece $pieces {
      lassign $piece start end site orient height
      set gaps [list [list $start $end]]
      foreach cut $cuts {
        lassign $cut x1 x2
        set left {}
        foreach gap $gaps {
          lassign $gap a b
          if { $x2 <= $a || $x1 >= $b } {
            lappend left $gap
            continue
          }
          if { $x1 > $a } {
            lappend left [list $a $x1]
          }
          if { $x2 < $b } {
            lappend left [list $x2 $b]
          }
        }
        set gaps $left
      }
      foreach gap $gaps {
        dict lappend free $y [list {*}$gap $start [$site getWidth] $orient $height]
      }
    }
  }
  return $free
}

# the legal spot nearest to x y for a cell of the given width, on the row's site grid
proc pin_nearest_spot { free x y width } {
  set lines {}
  dict for {line gaps} $free {
    set height [lindex $gaps 0 5]
    lappend lines [list [expr { abs($line + $height / 2 - $y) }] $line]
  }
  set best {}
  set best_cost -1
  foreach item [lsort -integer -index 0 $lines] {
    lassign $item dy line
    if { $best_cost >= 0 && $dy >= $best_cost } {
      break
    }
    foreach gap [dict get $free $line] {
      lassign $gap a b origin step orient height
      set room [expr { $b - $width }]
      if { $room < $a } {
        continue
      }
      set want [expr { min(max($x - $width / 2, $a), $room) }]
      set sx [expr { $origin + (($want - $origin) / $step) * $step }]
      if { $sx < $a } {
        incr sx $step
      }
      if { $sx > $room } {
        continue
      }
      set cost [expr { abs($sx + $width / 2 - $x) + $dy }]
      if { $best_cost < 0 || $cost < $best_cost } {
        set best_cost $cost
        set best [list $line $gap $sx $orient]
      }
    }
  }
  return $best
}

proc pin_take_spot { free_name line gap x width } {
  upvar $free_name free
  set gaps {}
  foreach item [dict get $free $line] {
    if { $item == $gap } {
      lassign $item a b origin step orient height
      if { $x > $a } {
        lappend gaps [list $a $x $origin $step $orient $height]
      }
      if { $x + $width < $b } {
        lappend gaps [list [expr { $x + $width }] $b $origin $step $orient $height]
      }
    } else {
      lappend gaps $item
    }
  }
  dict set free $line $gaps
}

# Each pin register and its repeaters go to the free spot nearest its pin and are held there
# (FIRM) while the rest of the design is placed around them.
proc place_pin_registers { blocks } {
  set free [pin_free_rows]
  set moved 0
  set farthest 0.0
  foreach item [lsort -integer -index 1 [pin_registers $blocks]] {
    lassign $item x y cells
    foreach inst $cells {
      set width [[$inst getMaster] getWidth]
      set spot [pin_nearest_spot $free $x $y $width]
      if { $spot == {} } {
        utl::warn FLW 971 "No room for [$inst getName] beside its pin."
        continue
      }
      lassign $spot line gap sx orient
      pin_take_spot free $line $gap $sx $width
      $inst setPlacementStatus PLACED
      $inst setOrient $orient
      $inst setLocation $sx $line
      $inst setPlacementStatus FIRM
      set distance [ord::dbu_to_microns [expr { abs($sx - $x) + abs($line - $y) }]]
      set farthest [expr { max($farthest, $distance) }]
      incr moved
    }
  }
  utl::info FLW 972 [format "%d pin registers and repeaters beside their pins, the farthest %.1f um away." \
    $moved $farthest]
}

# released once placed, so that repair may size them and legalisation nudge them
proc release_pin_registers { blocks } {
  set released 0
  foreach item [pin_registers $blocks] {
    foreach inst [lindex $item 2] {
      if { [$inst getPlacementStatus] == "FIRM" } {
        $inst setPlacementStatus PLACED
        incr released
      }
    }
  }
  utl::info FLW 973 "$released pin registers and repeaters released."
}
