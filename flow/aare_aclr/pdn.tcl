add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bumps on a checkerboard, its columns centred on the partitions and its rows on the die
# The partitions stand 12 um from the west edge and 1.5 um from the east one, so columns
# centred on the die left the east partitions' outer edge 24 um beyond the last column, and
# their drop 60% above the west ones'. Centred on the partitions' span, the column pattern
# is mirror-symmetric over the two partition columns.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set pitch $::env(BUMP_PITCH)
set die_w [ord::dbu_to_microns [$die xMax]]
set die_h [ord::dbu_to_microns [$die yMax]]
set columns [expr { int(($die_w - 20.0) / $pitch) + 1 }]
set rows [expr { int(($die_h - 20.0) / $pitch) + 1 }]
set west {}
set east {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set west [expr { $west eq {} ? [$box xMin] : min($west, [$box xMin]) }]
    set east [expr { $east eq {} ? [$box xMax] : max($east, [$box xMax]) }]
  }
}
if { $west eq {} } {
  utl::error FLW 942 "No partition is placed to centre the bumps on."
}
set span_centre [ord::dbu_to_microns [expr { ($west + $east) / 2 }]]
set bump_x [expr { $span_centre - ($columns - 1) * $pitch / 2.0 }]
set bump_y [expr { ($die_h - ($rows - 1) * $pitch) / 2 }]
utl::info FLW 941 "Bumps: $columns columns from x $bump_x, $rows rows from y $bump_y, pitch $pitch."

# M9 and M8 straps in VDD and VSS pairs, a pair centred on every bump column and row
# The straps take the layers' widest width (2 um) and several pairs to a bump pitch, since M9
# carries each bump's current out across the die. What is left of half a pair pitch is the
# gap, at least the 1 um that wide metal needs, rounded so that every edge stays on the 1 nm
# grid.
set strap $::env(TOP_STRAP_WIDTH)
set pair_pitch [expr { $pitch / $::env(TOP_STRAP_PAIRS) }]
set gap [expr { 0.002 * floor(($pair_pitch / 2 - $strap) / 0.002 + 1e-6) }]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set offset_x [expr { fmod($bump_x - $core_x - ($strap + $gap) / 2 + $pitch, $pair_pitch) }]
set offset_y [expr { fmod($bump_y - $core_y - ($strap + $gap) / 2 + $pitch, $pair_pitch) }]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap -spacing $gap -pitch $pair_pitch -offset $offset_y \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap -spacing $gap -pitch $pair_pitch -offset $offset_x \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078 -max_rows 8 -max_columns 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114 -max_rows 10 -max_columns 10

# partitions: dense M7 over each one, where the top routes no signals, lands on its M6 pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells aclr_path
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.096 -pitch 1.28 -offset 0.5
# Sign-off put a third of the drop at the partition pins into the V6, V7 and V8 cuts, with
# the arrays held to 4 x 4 and 6 x 6: larger arrays take no routing track, since each
# stays inside its M7 strap.
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078 -max_rows 4 -max_columns 8
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078 -max_rows 8 -max_columns 8

# memories: wide M5 straps over each one land on its M4 supply pins, a pair at its centre line
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.312 -spacing 0.072 -pitch 2.09 -offset 1.898
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
