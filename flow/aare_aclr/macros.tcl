set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set die_h [ord::dbu_to_microns [[$block getDieArea] yMax]]

proc macros_of { master pattern } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master && [string match $pattern [$inst getName]] } {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  utl::info FLW 931 "$master $pattern: [llength $names] instances"
  return $names
}

# On the 0.048 um grid that the partition's pins and the top's tracks share, rounded up in x.
# A macro that stands back to back with its neighbour takes its x exactly, since a sliver
# between the two breaks spacing.
proc place_at { name x y orientation { abut 0 } } {
  if { !$abut } {
    set x [expr { ceil($x / 0.048 - 1e-6) * 0.048 }]
  }
  set y [expr { round($y / 0.048) * 0.048 }]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  return $x
}

# partitions, each with its interface corner at the die centre
set paths [macros_of aclr_path *]
if { [llength $paths] != 4 } {
  utl::error FLW 932 "The top needs four partitions."
}
set path_master [[ord::get_db] findMaster aclr_path]
set path_w [ord::dbu_to_microns [$path_master getWidth]]
set path_h [ord::dbu_to_microns [$path_master getHeight]]
set west_x $::env(TOP_CHANNEL)
set east_x [expr { $west_x + $path_w + $::env(TOP_SPINE) }]
set south_y [expr { ceil($core_y / 0.048) * 0.048 }]
set north_y [expr { $south_y + $path_h + $::env(TOP_CHANNEL) }]
# Mirroring moves a pin by twice its layer's track offset (0.012 um on M4 and M5), so a copy
# mirrored across x sits 0.024 um lower and one mirrored across y 0.024 um further east.
foreach name $paths x [list $west_x $west_x $east_x $east_x] y [list $south_y $north_y $north_y $south_y] \
    orientation {R0 MX R180 MY} {
  set x [expr { ceil($x / 0.048 - 1e-6) * 0.048 + ($orientation in {MY R180} ? 0.024 : 0) }]
  set y [expr { round($y / 0.048) * 0.048 - ($orientation in {MX R180} ? 0.024 : 0) }]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# spine: two coefficient columns back to back with the mask RAMs at their north ends,
# then the log column, each facing a logic strip
set ram_w 16.72
set ram_h 84.0
set mask_h 42.0
set strip 20.0
set centre_y [expr { $die_h / 2 }]
set column_a [expr { ceil(($west_x + $path_w + $strip) / 0.048) * 0.048 }]
set column_b [expr { $column_a + $ram_w }]
set column_c [expr { $column_b + $ram_w + $strip }]

set coefficients [macros_of fakeram_256x128 *coef*]
set masks [macros_of fakeram_256x64 *mask*]
set logs [macros_of fakeram_256x128 *log*]
if { [llength $coefficients] != 4 || [llength $masks] != 2 || [llength $logs] != 2 } {
  utl::error FLW 933 "The spine needs 4 coefficient, 2 mask and 2 log RAMs."
}
# 1 um between the north and south RAMs keeps the pins at their ends apart
set gap 1.0
lassign $coefficients north_a north_b south_a south_b
place_at $north_a $column_a [expr { $centre_y + $gap / 2 }] R0
place_at $north_b $column_b [expr { $centre_y + $gap / 2 }] MY 1
place_at $south_a $column_a [expr { $centre_y - $gap / 2 - $ram_h }] R0
place_at $south_b $column_b [expr { $centre_y - $gap / 2 - $ram_h }] MY 1
place_at [lindex $masks 0] $column_a [expr { floor(($core_top - $mask_h) / 0.048) * 0.048 }] R0
place_at [lindex $masks 1] $column_b [expr { floor(($core_top - $mask_h) / 0.048) * 0.048 }] MY 1
place_at [lindex $logs 0] $column_c [expr { floor(($core_top - $ram_h) / 0.048) * 0.048 }] R0
place_at [lindex $logs 1] $column_c [expr { ceil($core_y / 0.048) * 0.048 }] R0

# The channels between the rows and along the west edge keep their rows for repeaters, the
# clock trunk's among them, and these blockages keep the logic out while it is placed.
set spine_x [expr { $west_x + $path_w }]
set core_right [ord::dbu_to_microns [$core xMax]]
foreach box [list \
    [list $core_x [expr { $south_y + $path_h }] $spine_x $north_y] \
    [list $east_x [expr { $south_y + $path_h }] $core_right $north_y] \
    [list $core_x $core_y $west_x $core_top]] {
  create_blockage -region $box
}
