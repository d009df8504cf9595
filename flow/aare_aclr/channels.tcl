# The channels between the partition rows and along the west edge hold wires only, so the
# rows are cut out of them before the taps go in.
set block [ord::get_db_block]
set core [$block getCoreArea]
set south_west [[$block findInst u_path0] getBBox]
set north_west [[$block findInst u_path1] getBBox]
set south_east [[$block findInst u_path3] getBBox]
set channels [list \
  [list [$core xMin] [$south_west yMax] [$south_west xMax] [$north_west yMin]] \
  [list [$south_east xMin] [$south_east yMax] [$core xMax] [$north_west yMin]] \
  [list [$core xMin] [$core yMin] [$south_west xMin] [$core yMax]]]

set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    if { [$box yMin] < $y1 || [$box yMax] > $y2 } {
      continue
    }
    set left {}
    foreach piece $pieces {
      lassign $piece start end
      if { $start < $x1 } {
        lappend left [list $start [expr { min($end, $x1) }]]
      }
      if { $end > $x2 } {
        lappend left [list [expr { max($start, $x2) }] $end]
      }
    }
    set pieces $left
  }
  if { $pieces == [list [list [$box xMin] [$box xMax]]] } {
    continue
  }
  set site [$row getSite]
  set site_w [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  incr cut
  set index 0
  foreach piece $pieces {
    lassign $piece start end
    set start [expr { $start + (($start - [$core xMin]) % $site_w ? $site_w - ($start - [$core xMin]) % $site_w : 0) }]
    set sites [expr { ($end - $start) / $site_w }]
    if { $sites > 0 } {
      odb::dbRow_create $block ${name}_$index $site $start $y $orient HORIZONTAL $sites $site_w
      incr index
    }
  }
}
utl::info FLW 961 "Channels: $cut rows cut."
