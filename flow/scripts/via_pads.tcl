# POST_PDN_TCL hook of both levels
# Supply vias onto M4: pad heights that the deck accepts
#
# The grid generator sizes a via's M4 pad to the whole crossing of the M4 stripe and the strap
# above it. On a memory's 96 nm M4 supply stripe that gives a pad 96 nm tall, an even multiple
# of M4's 24 nm minimum width, which the deck's M4.W.3 rule forbids wherever the pad stands on
# its own (a memory without a layout is checked by its pins alone). This replaces every such via
# of the supply nets by a copy whose M4 pad covers only its cuts' rows, with M4's zero end
# enclosure across the layer, as the kit's own VIA45 has: one row of cuts gives a 24 nm pad.
#
# fix_supply_via_pads reports how many vias it replaced, and stops the flow if a supply via
# with such a pad is left.

proc via_pad_even_height {box min_width} {
  set h [expr { [$box yMax] - [$box yMin] }]
  return [expr { $h > $min_width && $h % (2 * $min_width) == 0 }]
}

proc fix_supply_via_pads {{layer_name M4}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer $layer_name]
  set min_width [$layer getWidth]
  set cut_layer [$layer getUpperLayer]

  # the new via for each offending one, named after it
  set replacement [dict create]
  foreach via [$block getVias] {
    set pad ""
    set cut_lo ""
    set cut_hi ""
    foreach box [$via getBoxes] {
      set l [$box getTechLayer]
      if {$l eq "NULL"} { continue }
      if {[$l getName] eq $layer_name} { set pad $box }
      if {[$l getName] eq [$cut_layer getName]} {
        if {$cut_lo eq "" || [$box yMin] < $cut_lo} { set cut_lo [$box yMin] }
        if {$cut_hi eq "" || [$box yMax] > $cut_hi} { set cut_hi [$box yMax] }
      }
    }
    if {$pad eq "" || $cut_lo eq "" || ![via_pad_even_height $pad $min_width]} { continue }
    set height [expr { $cut_hi - $cut_lo }]
    # the smallest odd multiple of the minimum width that covers the cuts
    set n [expr { int(ceil(double($height) / $min_width)) }]
    if {$n % 2 == 0} { incr n }
    set grow [expr { ($n * $min_width - $height) / 2 }]
    set name "[$via getName]_pad$n"
    set new [odb::dbVia_create $block $name]
    foreach box [$via getBoxes] {
      set l [$box getTechLayer]
      if {$box eq $pad} {
        odb::dbBox_create $new $l [$box xMin] [expr { $cut_lo - $grow }] [$box xMax] \
          [expr { $cut_hi + $grow }]
      } else {
        odb::dbBox_create $new $l [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    dict set replacement [$via getName] $new
  }

  set replaced 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
      set old {}
      foreach box [$swire getWires] {
        if {![$box isVia]} { continue }
        set via [$box getBlockVia]
        if {$via eq "NULL" || ![dict exists $replacement [$via getName]]} { continue }
        lappend old $box
      }
      foreach box $old {
        set new [dict get $replacement [[$box getBlockVia] getName]]
        set center [$box getViaXY]
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $new [lindex $center 0] [lindex $center 1] $shape
        incr replaced
      }
    }
  }
  utl::info FLW 951 "Supply vias with an even-multiple $layer_name pad replaced: $replaced."

  # none may be left
  set left 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} { continue }
        set via [$box getBlockVia]
        if {$via eq "NULL"} { continue }
        foreach b [$via getBoxes] {
          set l [$b getTechLayer]
          if {$l ne "NULL" && [$l getName] eq $layer_name && [via_pad_even_height $b $min_width]} {
            incr left
          }
        }
      }
    }
  }
  if {$left > 0} {
    utl::error FLW 952 "$left supply vias still have a $layer_name pad of an even multiple of its minimum width."
  }
}

fix_supply_via_pads M4
