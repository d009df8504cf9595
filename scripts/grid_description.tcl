read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "grid description: $name is not set"
  }
  return $::env($name)
}

proc optional { name } {
  if { [info exists ::env($name)] } {
    return $::env($name)
  }
  return ""
}

proc um { value } {
  return [format "%.3f" [expr { double($value) / $::dbu }]]
}

proc um_or_dash { value } {
  if { $value eq "" } {
    return "-"
  }
  return [um $value]
}

proc most_common { values } {
  set counts [dict create]
  foreach value $values {
    dict incr counts $value
  }
  set best ""
  set best_count 0
  dict for {value count} $counts {
    if { $count > $best_count } {
      set best $value
      set best_count $count
    }
  }
  return $best
}

# "a" or "a-b" of a list, through a formatting command
proc span { values {format um} } {
  if { $values eq {} } {
    return "-"
  }
  set sorted [lsort -real $values]
  set low [$format [lindex $sorted 0]]
  set high [$format [lindex $sorted end]]
  if { $low eq $high } {
    return $low
  }
  return "$low-$high"
}

proc plain { value } {
  return $value
}

proc steps { sorted } {
  set result {}
  for { set i 1 } { $i < [llength $sorted] } { incr i } {
    lappend result [expr { [lindex $sorted $i] - [lindex $sorted [expr { $i - 1 }]] }]
  }
  return $result
}

proc nearest { centres value } {
  set best 0
  for { set i 1 } { $i < [llength $centres] } { incr i } {
    if { abs($value - [lindex $centres $i]) < abs($value - [lindex $centres $best]) } {
      set best $i
    }
  }
  return $best
}

proc overlaps { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr { $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2 }]
}

# a strap lies over a macro if its width does and at least half its length
proc over { piece box dir } {
  lassign $piece centre edge low high width
  lassign $box x1 y1 x2 y2
  if { $dir eq "V" } {
    lassign [list $x1 $x2 $y1 $y2] across_low across_high along_low along_high
  } else {
    lassign [list $y1 $y2 $x1 $x2] across_low across_high along_low along_high
  }
  set shared [expr { min($high, $along_high) - max($low, $along_low) }]
  return [expr { $edge >= $across_low && $edge + $width <= $across_high && 2 * $shared >= $high - $low }]
}

proc direction { layer shape_type } {
  if { $shape_type eq "FOLLOWPIN" } {
    return H
  }
  return [expr { [$layer getDirection] eq "VERTICAL" ? "V" : "H" }]
}

# a rectangle as {centre edge low high width}: centre and edge across its direction, ends along it
proc oriented { rect dir } {
  lassign $rect x1 y1 x2 y2
  if { $dir eq "V" } {
    return [list [expr { ($x1 + $x2) / 2.0 }] $x1 $y1 $y2 [expr { $x2 - $x1 }]]
  }
  return [list [expr { ($y1 + $y2) / 2.0 }] $y1 $x1 $x2 [expr { $y2 - $y1 }]]
}

# lines, pieces per line, lengths and gaps of a set of {centre edge low high width}
proc line_figures { pieces } {
  set lines [dict create]
  foreach piece $pieces {
    lassign $piece centre edge low high
    dict lappend lines $centre [list $low $high]
  }
  set per_line {}
  set lengths {}
  set gaps {}
  dict for {centre ranges} $lines {
    lappend per_line [llength $ranges]
    set previous ""
    foreach range [lsort -integer -index 0 $ranges] {
      lassign $range low high
      lappend lengths [expr { $high - $low }]
      if { $previous ne "" } {
        lappend gaps [expr { $low - $previous }]
      }
      set previous $high
    }
  }
  set centres [lsort -real [dict keys $lines]]
  set pitch ""
  if { [llength $centres] > 1 } {
    set pitch [most_common [steps $centres]]
  }
  return [dict create centres $centres per_line $per_line lengths $lengths gaps $gaps pitch $pitch]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_origin [dict create V [$core xMin] H [$core yMin]]
set layout_time [clock format [file mtime $::env(GRID_ODB)] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
set supply_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    lappend supply_nets [$net getName]
  }
}
set supply_nets [lsort $supply_nets]
if { $supply_nets eq {} } {
  error "grid description: no supply net in $level"
}

# hard macros and partitions
set partition_masters [optional GRID_PARTITIONS]
set blocks {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set item [list [$inst getName] [$master getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  lappend blocks $item
  if { [$master getName] in $partition_masters } {
    lappend partitions $inst
  }
}
foreach name $partition_masters {
  if { [lsearch -index 1 $blocks $name] < 0 } {
    error "grid description: no instance of the partition $name in $level"
  }
}

# partition pins in this level's frame, by net
set partition_pins [dict create]
set pin_layers {}
foreach inst $partitions {
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [[$inst findITerm [$mterm getName]] getNet]
    if { $net eq "NULL" } {
      error "grid description: [$inst getName]/[$mterm getName] is not connected"
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        dict lappend partition_pins [$net getName] \
          [list [$inst getName] [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        if { [$layer getName] ni $pin_layers } {
          lappend pin_layers [$layer getName]
        }
      }
    }
  }
}

# pins bucketed by place, for the vias that land on them
set bucket_x 20000
set bucket_y 1000
set pin_buckets [dict create]
dict for {net pins} $partition_pins {
  set index 0
  foreach pin $pins {
    lassign $pin inst layer x1 y1 x2 y2
    for { set bx [expr { $x1 / $bucket_x }] } { $bx <= $x2 / $bucket_x } { incr bx } {
      for { set by [expr { $y1 / $bucket_y }] } { $by <= $y2 / $bucket_y } { incr by } {
        dict lappend pin_buckets "$net $layer $bx $by" $index
      }
    }
    incr index
  }
}

# via definitions: layers, cut array and pitch
proc via_kind { via } {
  global via_kinds
  set name [$via getName]
  if { [info exists via_kinds($name)] } {
    return $via_kinds($name)
  }
  set bottom [$via getBottomLayer]
  set xs {}
  set ys {}
  set cut ""
  set size ""
  set bottom_box ""
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if { $layer eq "NULL" } {
      continue
    }
    if { [$layer getType] eq "CUT" } {
      set cut [$layer getName]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
      set size "[um [expr { [$box xMax] - [$box xMin] }]] x [um [expr { [$box yMax] - [$box yMin] }]]"
    } elseif { $layer eq $bottom } {
      set bottom_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set pitch_x [um_or_dash [lindex [steps $xs] 0]]
  set pitch_y [um_or_dash [lindex [steps $ys] 0]]
  set via_kinds($name) [dict create cut $cut \
    layers "[$bottom getName]-[[$via getTopLayer] getName]" level [$bottom getRoutingLevel] \
    bottom [$bottom getName] bottom_box $bottom_box \
    array "[llength $ys]x[llength $xs]" cuts [expr { [llength $xs] * [llength $ys] }] \
    size $size pitch "$pitch_x x $pitch_y"]
  return $via_kinds($name)
}

# wires and vias of the supply nets
set shapes [dict create]
set vias [dict create]
set landed [dict create]
set reached [dict create]
set over_partition [dict create]
foreach net_name $supply_nets {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via eq "NULL" } {
          set via [$box getTechVia]
        }
        set kind [via_kind $via]
        dict incr vias "$net_name [$via getName]"
        if { [dict get $kind bottom] ni $pin_layers } {
          continue
        }
        lassign [$box getViaXY] x y
        lassign [dict get $kind bottom_box] x1 y1 x2 y2
        set foot [list [expr { $x + $x1 }] [expr { $y + $y1 }] [expr { $x + $x2 }] [expr { $y + $y2 }]]
        set candidates {}
        for { set bx [expr { ($x + $x1) / $bucket_x }] } { $bx <= ($x + $x2) / $bucket_x } { incr bx } {
          for { set by [expr { ($y + $y1) / $bucket_y }] } { $by <= ($y + $y2) / $bucket_y } { incr by } {
            set key "$net_name [dict get $kind bottom] $bx $by"
            if { [dict exists $pin_buckets $key] } {
              lappend candidates {*}[dict get $pin_buckets $key]
            }
          }
        }
        foreach index [lsort -integer -unique $candidates] {
          set pin [lindex [dict get $partition_pins $net_name] $index]
          if { [overlaps $foot [lrange $pin 2 5]] } {
            set inst [lindex $pin 0]
            dict incr landed "$inst $net_name vias"
            dict incr landed "$inst $net_name cuts" [dict get $kind cuts]
            dict set reached "$net_name $index" 1
            break
          }
        }
        continue
      }
      set shape_type [$box getWireShapeType]
      if { $shape_type eq "DRCFILL" } {
        continue
      }
      set layer [$box getTechLayer]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set dir [direction $layer $shape_type]
      set piece [oriented $rect $dir]
      set region core
      set owner ""
      foreach item $blocks {
        if { [over $piece [lindex $item 2] $dir] } {
          set region [lindex $item 1]
          set owner [lindex $item 0]
          break
        }
      }
      set key [list [$layer getRoutingLevel] [$layer getName] $net_name $dir [lindex $piece 4]]
      dict lappend shapes $key [list $region $piece]
      if { $region in $partition_masters } {
        dict lappend over_partition "$owner $net_name [$layer getName]" $piece
      }
    }
  }
}

# Straps over a partition form a grid of their own. Straps wholly over hard macros are the
# macros' own; the rest, crossing macros or not, belong to the core's grid.
set groups [dict create]
dict for {key items} $shapes {
  lassign $key routing layer net dir width
  set regions [lsort -unique [lmap item $items { lindex $item 0 }]]
  set over_macros [expr { "core" ni $regions && [llength [lsearch -all -inline -not -regexp $regions \
    "^([join $partition_masters |])\$"]] == [llength $regions] }]
  foreach item $items {
    lassign $item region piece
    if { $over_macros } {
      set region macros
    } elseif { $region ni $partition_masters } {
      set region core
    }
    dict lappend groups [list $routing $layer $net $region $dir $width] $piece
  }
}

set out [open $::env(GRID_OUT) w]
puts $out "Power grid of $level, read from $::env(GRID_ODB) ($layout_time)"
puts $out ""
puts $out "die   [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] um"
puts $out "core  [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] um"
set kinds {}
foreach name $supply_nets {
  lappend kinds "$name ([string tolower [[$block findNet $name] getSigType]])"
}
puts $out "nets  [join $kinds {, }]"
puts $out "units um; offsets run from the core's lower left corner to a strap's lower or left edge,"
puts $out "and a pitch is from one strap of a net to the next of the same net"

# bumps from their feed points, each checked against the straps it lands on
set bumps_file [optional GRID_BUMPS]
if { $bumps_file ne "" } {
  set handle [open $bumps_file]
  set text [read $handle]
  close $handle
  if { ![regexp {([0-9.]+) um pads} $text -> pad] } {
    error "grid description: $bumps_file names no pad size"
  }
  set feeds {}
  set current ""
  foreach line [split $text "\n"] {
    if { [regexp {^sources\.(\S+)\s*=} $line -> name] } {
      set current $name
    } elseif { $current ne "" && [regexp {^\s*\[\s*"(\w+)",\s*(-?[0-9.]+),\s*(-?[0-9.]+)\s*\]} $line -> layer x y] } {
      lappend feeds [list $current [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]]
    }
  }
  if { $feeds eq {} } {
    error "grid description: no feed points in $bumps_file"
  }

  # a feed point must sit on a crossing of its own net's M9 and M8 straps
  set crossing [dict create]
  dict for {key pieces} $groups {
    lassign $key routing layer net region dir
    if { $layer in {M8 M9} } {
      foreach piece $pieces {
        dict set crossing "$net $layer [expr { round([lindex $piece 0]) }]" 1
      }
    }
  }
  set on_straps 0
  foreach feed $feeds {
    lassign $feed net x y
    if { [dict exists $crossing "$net M9 $x"] && [dict exists $crossing "$net M8 $y"] } {
      incr on_straps
    }
  }
  # The bumps are found from the feed points, so points off this layout's straps would
  # describe another grid: stop rather than describe it.
  if { $on_straps < [llength $feeds] } {
    error "grid description: [expr { [llength $feeds] - $on_straps }] of [llength $feeds] feed points in\
      $bumps_file miss their net's M9 and M8 straps in $level"
  }

  # columns and rows: feed points within half a pad of each other belong to one bump
  set half_pad [expr { round($pad * $dbu / 2) }]
  foreach axis {x y} index {1 2} {
    set values [lsort -integer -unique [lmap feed $feeds { lindex $feed $index }]]
    set centres($axis) {}
    set low [lindex $values 0]
    set previous $low
    foreach value [concat [lrange $values 1 end] [list ""]] {
      if { $value eq "" || $value - $previous > $half_pad } {
        lappend centres($axis) [expr { ($low + $previous) / 2.0 }]
        set low $value
      }
      set previous $value
    }
  }
  set bump_nets [dict create]
  foreach feed $feeds {
    lassign $feed net x y
    set column [nearest $centres(x) $x]
    set row [nearest $centres(y) $y]
    dict lappend bump_nets "$column $row" $net
  }
  set columns [llength $centres(x)]
  set rows [llength $centres(y)]
  set corner [lindex [dict get $bump_nets "0 0"] 0]
  set other [lindex [lsearch -all -inline -not -exact $supply_nets $corner] 0]
  set off_pattern 0
  set mixed 0
  set per_bump {}
  set per_net [dict create]
  dict for {place nets} $bump_nets {
    lassign $place column row
    set net [lindex $nets 0]
    if { [llength [lsort -unique $nets]] > 1 } {
      incr mixed
    }
    if { $net ne [expr { ($column + $row) % 2 == 0 ? $corner : $other }] } {
      incr off_pattern
    }
    lappend per_bump [llength $nets]
    dict incr per_net $net
    dict incr per_net "$net feeds" [llength $nets]
  }
  set pitch_x [span [steps $centres(x)]]
  set pitch_y [span [steps $centres(y)]]
  set empty [expr { $columns * $rows - [dict size $bump_nets] }]

  puts $out ""
  puts $out "Bumps"
  puts $out ""
  puts $out [format "%-28s %s" "pitch, columns and rows" "$pitch_x, $pitch_y"]
  puts $out [format "%-28s %s" "first column x" [um [lindex $centres(x) 0]]]
  puts $out [format "%-28s %s" "first row y" [um [lindex $centres(y) 0]]]
  puts $out [format "%-28s %s" "columns x rows" "$columns x $rows, [dict size $bump_nets] bumps, $empty places empty"]
  set counts [join [lmap net $supply_nets { expr { [dict exists $per_net $net] ? "[dict get $per_net $net] $net" : "0 $net" } }] ", "]
  puts $out [format "%-28s %s" "nets" $counts]
  puts $out [format "%-28s %s" "checkerboard" "$corner where column + row is even, from column 0 and row 0"]
  puts $out [format "%-28s %s" "south-west bump" $corner]
  puts $out [format "%-28s %s" "off the pattern" "$off_pattern bumps, and $mixed with feed points of both nets"]
  puts $out [format "%-28s %s" "pad" "$pad um square"]
  puts $out [format "%-28s %s" "feed points per bump" "[span $per_bump plain], where its own net's M9 and M8 straps cross under the pad"]
  set totals [join [lmap net $supply_nets { expr { [dict exists $per_net "$net feeds"] ? "[dict get $per_net "$net feeds"] $net" : "0 $net" } }] ", "]
  puts $out [format "%-28s %s" "feed points" "$totals, from $bumps_file"]
  puts $out [format "%-28s %s" "feed points on the straps" "$on_straps of [llength $feeds] on a crossing of their net's straps here"]
  puts $out "A column's or row's centre is the midpoint of the feed points of both nets' bumps in it."
}

# straps
puts $out ""
puts $out "Straps"
puts $out ""
set format "%-5s %-4s %-16s %-3s %6s %7s %7s %6s %9s %s"
puts $out [format $format layer net region dir width pitch offset lines per_line length]
foreach key [lsort -index 0 -integer [lsort -index 3 [lsort -index 2 [lsort -index 5 -integer [dict keys $groups]]]]] {
  lassign $key routing layer net region dir width
  set figures [line_figures [dict get $groups $key]]
  set pitch [dict get $figures pitch]
  set offset "-"
  if { $pitch ne "" && $region eq "core" } {
    set edge [expr { [lindex [dict get $figures centres] 0] - $width / 2.0 - [dict get $core_origin $dir] }]
    set offset [um [expr { fmod(fmod($edge, $pitch) + $pitch, $pitch) }]]
  }
  puts $out [format $format $layer $net $region $dir [um $width] [um_or_dash $pitch] \
    $offset [llength [dict get $figures centres]] [span [dict get $figures per_line] plain] \
    [span [dict get $figures lengths]]]
}
puts $out "per_line counts the pieces of each strap line, cut by macros or into segments on purpose"
puts $out "(supply pins below). Straps over macros and partitions have no offset from the core."
if { $partitions ne {} } {
  puts $out "Those over the partitions are given for each instance below."
}

# via arrays
puts $out ""
puts $out "Via arrays"
puts $out ""
set format "%-4s %-6s %-4s %7s %-13s %-13s %s"
puts $out [format $format cut layers net vias cut_size cut_pitch "arrays (rows x columns: vias)"]
set by_cut [dict create]
dict for {key count} $vias {
  lassign $key net name
  set kind $via_kinds($name)
  dict lappend by_cut [list [dict get $kind level] [dict get $kind cut] $net] [list [dict get $kind layers] \
    $count [dict get $kind array] [dict get $kind size] [dict get $kind pitch]]
}
set notes {}
foreach cut_key [lsort -index 0 -integer [lsort -index 2 [dict keys $by_cut]]] {
  lassign $cut_key routing cut net
  set arrays [dict create]
  set cuts [dict create]
  set total 0
  foreach item [dict get $by_cut $cut_key] {
    lassign $item layers count array size pitch
    dict incr arrays $array $count
    dict set cuts $array [list $size $pitch]
    incr total $count
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $arrays]
  set shown {}
  foreach {array count} [lrange $ranked 0 5] {
    lappend shown "$array: $count"
  }
  if { [llength $ranked] > 6 } {
    set rest 0
    foreach {array count} [lrange $ranked 6 end] {
      incr rest $count
    }
    lappend shown "[expr { [llength $ranked] / 2 - 3 }] others: $rest"
  }
  lassign [dict get $cuts [lindex $ranked 0]] size pitch
  puts $out [format $format $cut $layers $net $total $size $pitch [join $shown ", "]]
  dict for {array other} $cuts {
    if { $other ne [list $size $pitch] } {
      lappend notes "$cut $net $array: cut size [lindex $other 0], cut pitch [lindex $other 1]"
    }
  }
}
foreach note $notes {
  puts $out "  $note"
}
puts $out "Arrays are counted from the cuts of each via definition in the layout; a dash as pitch"
puts $out "means a single row or column."

# supply pins
proc pin_table { out title rects } {
  set format "%-4s %5s %-5s %6s %13s %5s %7s %9s %s"
  puts $out ""
  puts $out $title
  puts $out ""
  puts $out [format $format net pins layer width length lines pitch per_line gaps]
  foreach net [lsort [dict keys $rects]] {
    set by_layer [dict create]
    foreach rect [dict get $rects $net] {
      lassign $rect layer_name x1 y1 x2 y2
      dict lappend by_layer $layer_name [list $x1 $y1 $x2 $y2]
    }
    foreach layer_name [lsort [dict keys $by_layer]] {
      set layer [[[ord::get_db] getTech] findLayer $layer_name]
      set pieces [lmap rect [dict get $by_layer $layer_name] { oriented $rect [direction $layer STRIPE] }]
      set figures [line_figures $pieces]
      set pitch [dict get $figures pitch]
      puts $out [format $format $net [llength $pieces] $layer_name [span [lmap piece $pieces { lindex $piece 4 }]] \
        [span [dict get $figures lengths]] [llength [dict get $figures centres]] \
        [um_or_dash $pitch] [span [dict get $figures per_line] plain] \
        [span [dict get $figures gaps]]]
    }
  }
}

set rects [dict create]
foreach net_name $supply_nets {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend rects $net_name [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
pin_table $out "Supply pins of $level" $rects
puts $out "width is across the pin and length along it; gaps lie between pins on one line."

# partitions and how this level lands on their pins
if { $partitions ne {} } {
  set rects [dict create]
  set first [lindex $partitions 0]
  dict for {net pins} $partition_pins {
    foreach pin $pins {
      if { [lindex $pin 0] eq [$first getName] } {
        dict lappend rects $net [lrange $pin 1 end]
      }
    }
  }
  pin_table $out "Supply pins of [[$first getMaster] getName] (abstract, as placed in [$first getName])" $rects

  set strap_layer [[[[[ord::get_db] getTech] findLayer [lindex $pin_layers 0]] getUpperLayer] getUpperLayer]
  puts $out ""
  puts $out "Landing on the partitions: [$strap_layer getName] straps over each instance, and the vias onto its [join $pin_layers {, }] pins"
  puts $out ""
  set format "%-8s %-6s %-4s %6s %6s %6s %7s %7s %8s %s"
  puts $out [format $format instance orient net straps width pitch offset vias cuts "pins reached"]
  foreach inst $partitions {
    set name [$inst getName]
    set west [[$inst getBBox] xMin]
    foreach net $supply_nets {
      set key "$name $net [$strap_layer getName]"
      set straps 0
      set widths "-"
      set pitch "-"
      set offset "-"
      if { [dict exists $over_partition $key] } {
        set pieces [dict get $over_partition $key]
        set figures [line_figures $pieces]
        set straps [llength [dict get $figures centres]]
        set widths [span [lsort -unique [lmap piece $pieces { lindex $piece 4 }]]]
        if { [dict get $figures pitch] ne "" } {
          set pitch [um [dict get $figures pitch]]
        }
        set widest [lindex [lsort -index 4 -integer -decreasing $pieces] 0 4]
        set edges {}
        foreach piece $pieces {
          if { [lindex $piece 4] == $widest } {
            lappend edges [lindex $piece 1]
          }
        }
        set offset [um [expr { [lindex [lsort -integer $edges] 0] - $west }]]
      }
      set pins [dict get $partition_pins $net]
      set total 0
      set hit 0
      for { set index 0 } { $index < [llength $pins] } { incr index } {
        if { [lindex $pins $index 0] eq $name } {
          incr total
          if { [dict exists $reached "$net $index"] } {
            incr hit
          }
        }
      }
      set landed_vias [expr { [dict exists $landed "$name $net vias"] ? [dict get $landed "$name $net vias"] : 0 }]
      set landed_cuts [expr { [dict exists $landed "$name $net cuts"] ? [dict get $landed "$name $net cuts"] : 0 }]
      puts $out [format $format $name [$inst getOrient] $net $straps $widths $pitch $offset $landed_vias \
        $landed_cuts "$hit of $total"]
    }
  }
  puts $out "offset runs from the instance's west edge to the first full-width strap's west edge; vias and"
  puts $out "cuts count those that land on the instance's pins of the net."
}

# IR drop: the shares against what sign-off and the project's analysis measured
set supply [setting GRID_SUPPLY]
set limit [setting GRID_LIMIT]
set load_scale [setting GRID_LOAD_SCALE]
set top_share [setting GRID_TOP_SHARE]
set partition_share [setting GRID_PARTITION_SHARE]

proc percent { value } {
  return [format "%.2f%%" $value]
}

proc millivolts { share } {
  return [format "%.2f mV" [expr { $share * $::supply * 10 }]]
}

# which layout a report was made on, by the DEF beside this level's database
proc layout_note { inputs } {
  set def [file normalize "[file rootname $::env(GRID_ODB)].def"]
  foreach {path hash} $inputs {
    if { [file normalize $path] ne $def } {
      continue
    }
    if { ![file exists $def] } {
      return "this layout's DEF is missing, so its match is unknown"
    }
    if { [lindex [exec sha256sum $def] 0] eq $hash } {
      return "on this layout"
    }
    return "on another layout than this one"
  }
  return ""
}

proc signoff_drop { path } {
  if { $path eq "" || ![file exists $path] } {
    return [dict create note "not measured, no sign-off report $path"]
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if { [regexp {"not_run":\s*\[([^\]]*)\]} $text -> not_run] && [regexp {"ir"} $not_run] } {
    return [dict create note "not measured, ir not run in $path"]
  }
  set drops [dict create]
  foreach {-> rail status line} [regexp -all -inline \
    {"name":\s*"drop/(\w+)",\s*"status":\s*"(\w+)",\s*"text":\s*"([^"]*)"} $text] {
    if { ![regexp {^([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (.*)$} $line -> pct mv where] } {
      error "grid description: unread ir figure in $path: $line"
    }
    dict set drops $rail [list $pct $mv $status $where]
  }
  if { [dict size $drops] == 0 } {
    error "grid description: $path holds no ir figures"
  }
  set inputs {}
  foreach {-> file hash} [regexp -all -inline {"([^"]*\.def)":\s*"([0-9a-f]{64})"} $text] {
    lappend inputs $file $hash
  }
  return [dict create drops $drops note [string trim "$path [layout_note $inputs]"]]
}

proc summary_drops { path } {
  if { $path eq "" || ![file exists $path] } {
    return [dict create note "not measured, no ir-drop summary $path"]
  }
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set loads {}
  set keys {}
  set worst [dict create]
  set note ""
  set odb [file normalize $::env(GRID_ODB)]
  foreach line $lines {
    if { [regexp {^instance\s+rail\s+load\s*\|(.*)$} $line -> header] } {
      set loads [lmap name [split [string trimright [string trim $header] |] |] { string trim $name }]
    } elseif { [regexp {^  (\w+) (?:VDD|VSS):} $line -> key] && $key ni $keys } {
      lappend keys $key
    } elseif { [regexp {^input: (\S+) (.*)$} $line -> file stamp] && [file normalize $file] eq $odb } {
      set note [expr { $stamp eq $::layout_time ? "on this layout" : "on the layout of $stamp, not this one" }]
    } elseif { [regexp {^(\S+)\s+(\S+)\s+(full|[0-9.]+x)\s+\|(.*)$} $line -> inst rail scale rest] } {
      set index 0
      foreach part [split [string trimright [string trim $rest] |] |] {
        set numbers [regexp -all -inline {[0-9.]+} $part]
        if { [llength $numbers] != 6 } {
          error "grid description: unread ir-drop row in $path: $line"
        }
        foreach share {top partition total} {mv pct} $numbers {
          set key [list [lindex $loads $index] $share $scale $rail]
          if { ![dict exists $worst $key] || $pct > [lindex [dict get $worst $key] 0] } {
            dict set worst $key [list $pct $mv $inst]
          }
        }
        incr index
      }
    }
  }
  if { [dict size $worst] == 0 } {
    error "grid description: $path holds no ir-drop rows"
  }
  if { [llength $keys] != [llength $loads] } {
    error "grid description: the loads of $path are not all named"
  }
  set names [join [lmap key $keys load $loads { string cat $key " = " $load }] "; "]
  set renamed [dict create]
  dict for {key value} $worst {
    lset key 0 [lindex $keys [lsearch -exact $loads [lindex $key 0]]]
    dict set renamed $key $value
  }
  return [dict create loads $keys worst $renamed note [string trim "$path $note"] names $names]
}

set signoff_top [signoff_drop [optional GRID_SIGNOFF_TOP]]
set signoff_partition [signoff_drop [optional GRID_SIGNOFF_PARTITION]]
set analysis [summary_drops [optional GRID_IR_SUMMARY]]

# one line a rail, the source named on the first
proc rail_lines { out label entries } {
  foreach rail $::supply_nets {
    if { [dict exists $entries $rail] } {
      lassign [dict get $entries $rail] pct mv status where
      puts $out [format "  %-18s %-4s %6s %6.2f mV  %-4s at %s" $label $rail [percent $pct] $mv $status $where]
      set label ""
    }
  }
}

proc analysis_lines { out share scale } {
  global analysis
  if { ![dict exists $analysis worst] } {
    puts $out [format "  %-18s %s" "ir-drop" "not measured"]
    return
  }
  foreach load [dict get $analysis loads] {
    set entries [dict create]
    foreach rail $::supply_nets {
      set key [list $load $share $scale $rail]
      if { [dict exists $analysis worst $key] } {
        lassign [dict get $analysis worst $key] pct mv where
        dict set entries $rail [list $pct $mv "" $where]
      }
    }
    rail_lines $out "ir-drop, $load" $entries
  }
}

proc signoff_lines { out result } {
  if { ![dict exists $result drops] } {
    puts $out [format "  %-18s %s" "sign-off" "not measured"]
    return
  }
  rail_lines $out sign-off [dict get $result drops]
}

puts $out ""
puts $out "IR drop"
puts $out ""
puts $out "static, at $supply V; a share is a level's part of the limit at full load"
puts $out ""
puts $out "top, bumps to the partition pins: at most [percent $top_share] ([millivolts $top_share])"
signoff_lines $out $signoff_top
analysis_lines $out top full
puts $out "partition, its pins to its cells: at most [percent $partition_share] ([millivolts $partition_share])"
signoff_lines $out $signoff_partition
analysis_lines $out partition full
puts $out "total at full load: at most [percent $limit] ([millivolts $limit])"
analysis_lines $out total full
set scaled_limit [expr { $limit * $load_scale }]
puts $out "total at ${load_scale} times full load: at most [percent $scaled_limit] ([millivolts $scaled_limit])"
analysis_lines $out total "${load_scale}x"
puts $out ""
puts $out "sources"
puts $out "  sign-off, top:        [dict get $signoff_top note]"
puts $out "  sign-off, partition:  [dict get $signoff_partition note]"
puts $out "  ir-drop:              [dict get $analysis note]"
if { [dict exists $analysis names] } {
  puts $out "  ir-drop loads:        [dict get $analysis names]"
}
puts $out "Sign-off checks each level against its own share and gives no total. The ir-drop rows are the"
puts $out "worst over the partition instances, for each load that the analysis ran."
close $out
