foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the ECO's cells and their nets, over the hub's corner of the die
set block [ord::get_db_block]
set x0 1e9
set y0 1e9
set x1 0
set y1 0
foreach inst [$block getInsts] {
  if { ![string match eco_revision_* [$inst getName]] && ![string match *g_revision* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr { min($x0, [$box xMin]) }]
  set y0 [expr { min($y0, [$box yMin]) }]
  set x1 [expr { max($x1, [$box xMax]) }]
  set y1 [expr { max($y1, [$box yMax]) }]
}
set margin [ord::microns_to_dbu 4]
set area [list [ord::dbu_to_microns [expr { $x0 - $margin }]] [ord::dbu_to_microns [expr { $y0 - $margin }]] \
  [ord::dbu_to_microns [expr { $x1 + $margin }]] [ord::dbu_to_microns [expr { $y1 + $margin }]]]
puts "ECO picture area $area"

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
select -type Inst -name eco_revision_* -highlight 0
select -type Inst -name *g_revision* -highlight 0
select -type Net -name eco_revision_* -highlight 1
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
