source $::env(FLOW_DIR)/scripts/via_pads.tcl

# supply pins in segments
# Sign-off draws a hardened block's current from the centre of each of its supply-pin shapes.
# With each M6 strap one 215 um pin, the top drew a whole partition's current along its centre
# line, 8.9 mV (VDD) and 13.3 mV (VSS) from the bumps. Each strap is cut into segments, each a
# pin of its own, so that the load spreads over the partition as its cells draw it. The cuts
# fall midway between M5 straps, where no via lands on the strap.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer M6]
set segments $::env(PATH_PIN_SEGMENTS)
set gap [ord::microns_to_dbu 0.24]
set cuts 0

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set vias {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        foreach shape [[$box getBlockVia] getBoxes] {
          set l [$shape getTechLayer]
          if { $l ne "NULL" && [$l getName] eq "M6" } {
            lassign [$box getViaXY] x y
            lappend vias [list [expr { $x + [$shape xMin] }] [expr { $y + [$shape yMin] }] \
              [expr { $x + [$shape xMax] }] [expr { $y + [$shape yMax] }]]
          }
        }
      } elseif { [$box getTechLayer] eq $layer } {
        lappend straps [list $swire $box]
      }
    }
  }

  foreach item $straps {
    lassign $item swire box
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    set shape [$box getWireShapeType]
    # via landings on this strap, as x ranges
    set taken {}
    foreach via $vias {
      lassign $via vx1 vy1 vx2 vy2
      if { $vy2 > $y1 && $vy1 < $y2 && $vx2 > $x1 && $vx1 < $x2 } {
        lappend taken [list $vx1 $vx2]
      }
    }
    set taken [lsort -integer -index 0 $taken]
    # a cut for each segment boundary, in the middle of the free stretch nearest to it
    set bounds {}
    for { set i 1 } { $i < $segments } { incr i } {
      set want [expr { $x1 + ($x2 - $x1) * $i / $segments }]
      set best {}
      set previous $x1
      foreach range [concat $taken [list [list $x2 $x2]]] {
        lassign $range a b
        if { $a - $previous >= $gap + 2 * [$layer getSpacing] } {
          set middle [expr { ($previous + $a) / 2 }]
          if { $best eq {} || abs($middle - $want) < abs($best - $want) } {
            set best $middle
          }
        }
        set previous [expr { max($previous, $b) }]
      }
      if { $best ne {} && $best ni $bounds } {
        lappend bounds $best
      }
    }
    set bounds [lsort -integer $bounds]

    # the strap's wire and its pin, replaced by one of each per segment
    odb::dbSBox_destroy $box
    set start $x1
    foreach middle [concat $bounds [list {}]] {
      set end [expr { $middle eq {} ? $x2 : $middle - $gap / 2 }]
      odb::dbSBox_create $swire $layer $start $y1 $end $y2 $shape
      if { $middle ne {} } {
        set start [expr { $middle + $gap / 2 }]
        incr cuts
      }
    }
  }

  # pins follow the segments
  set bterm [lindex [$net getBTerms] 0]
  foreach pin [$bterm getBPins] {
    set on_layer 0
    foreach pin_box [$pin getBoxes] {
      if { [$pin_box getTechLayer] eq $layer } {
        set on_layer 1
      }
    }
    if { $on_layer } {
      odb::dbBPin_destroy $pin
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $layer } {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
}
utl::info FLW 953 "M6 supply straps cut $cuts times, into [expr { $segments }] pins each where vias allow."
