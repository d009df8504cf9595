set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_w [ord::dbu_to_microns [$core dx]]
set core_h [ord::dbu_to_microns [$core dy]]

# macros by master, in name order
proc macros_of { master } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master } {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  utl::info FLW 911 "$master: [llength $names] instances"
  return $names
}

# Place on the site grid in x and the M4 track grid in y, from offsets to the core corner,
# rounding into the core; returns the x offset as placed. A macro that stands back to back
# with its neighbour takes that x exactly, since a sliver between the two breaks spacing.
proc place_at { name x y orientation { abut 0 } } {
  set inst [[ord::get_db_block] findInst $name]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set x [expr { $::core_x + $x }]
  if { !$abut } {
    set x [expr { floor($x / 0.054 + 1e-6) * 0.054 }]
  }
  set y [expr { round(($::core_y + $y) / 0.048) * 0.048 }]
  if { $y < $::core_y } {
    set y [expr { $y + 0.048 }]
  }
  if { $y + $height > $::core_y + $::core_h } {
    set y [expr { $y - 0.048 }]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return [expr { $x - $::core_x }]
}

set history [macros_of fakeram_256x128]
set delays_256 [macros_of fakeregfile_128x64]
set delays_short [macros_of fakeregfile_64x64]
set statistics [macros_of fakeram_256x64]
if { [llength $history] != 4 || [llength $delays_256] != 2 || [llength $delays_short] != 3 ||
     [llength $statistics] != 4 } {
  utl::error FLW 912 "The partition needs 4, 2, 3 and 4 macros of its four kinds."
}

# the shared 64-sample delay is the one register file whose name has no lane
set shared_pattern {*lane*}
set delays_128 {}
set delay_64 ""
foreach name $delays_short {
  if { [string match $shared_pattern $name] } {
    lappend delays_128 $name
  } else {
    set delay_64 $name
  }
}
if { [llength $delays_128] != 2 } {
  set delays_128 [lrange $delays_short 0 1]
  set delay_64 [lindex $delays_short 2]
  utl::warn FLW 913 "No lane in the register file names: $delay_64 taken as the shared delay."
}

# filter at the interface corner: two facing pairs, flush north
set ram_w 16.72
set ram_h 84.0
set east_strip 18.0
set filter_channel 20.0
set x [expr { $core_w - $east_strip - $ram_w }]
set y [expr { $core_h - $ram_h }]
set filter_channels {}
set abut 0
foreach {east west} $history {
  set x [place_at $east $x $y R0 $abut]
  set west_x [place_at $west [expr { $x - $filter_channel - $ram_w }] $y MY]
  lappend filter_channels [list [expr { $west_x + $ram_w }] $y $x $core_h]
  set x [expr { $west_x - $ram_w }]
  set abut 1
}

# transform delays along the south edge, each pair facing a channel
set file_w 8.36
set delay_channel 20.0
set x [expr { $core_w - $east_strip - $file_w }]
set delay_channels {}
set abut 0
foreach {east west} [concat $delays_256 $delays_128] {
  set x [place_at $east $x 0 R0 $abut]
  set west_x [place_at $west [expr { $x - $delay_channel - $file_w }] 0 MY]
  lappend delay_channels [list [expr { $west_x + $file_w }] 0 $x 33.6]
  set x [expr { $west_x - $file_w }]
  set abut 1
}
place_at $delay_64 $x 0 R0 1

# statistics banks at the far end, two columns with their pins to the east: the outer one
# faces a channel open to the north, the inner one the logic
set bank_h 42.0
set bank_gap 1.0
set bank_channel 20.0
foreach name $statistics column {0 0 1 1} row {0 1 0 1} {
  place_at $name [expr { $column * ($ram_w + $bank_channel) }] [expr { $row * ($bank_h + $bank_gap) }] MY
}
set bank_channels [list [list $ram_w 0 [expr { $ram_w + $bank_channel }] [expr { 2 * $bank_h + $bank_gap }]]]

# Keep room for pin escapes in the channels between facing macros. The blockage stays clear
# of the halo and the end caps, which are fixed and may not lie under it.
set inset [expr { [lindex $::env(MACRO_PLACE_HALO) 0] + 0.5 }]
foreach box [concat $filter_channels $delay_channels $bank_channels] {
  lassign $box x1 y1 x2 y2
  create_blockage -region [list [expr { $core_x + $x1 + $inset }] [expr { $core_y + $y1 }] \
    [expr { $core_x + $x2 - $inset }] [expr { $core_y + $y2 }]] -max_density 60
}
