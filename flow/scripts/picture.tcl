foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set stem [file rootname $::env(PICTURE_PNG)]
set width [expr { [info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400 }]

# cells and macros without the grid, and with PICTURE_SIGNALS=0 the clock wires alone
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
if { [info exists ::env(PICTURE_SIGNALS)] && !$::env(PICTURE_SIGNALS) } {
  gui::set_display_controls "Nets/Signal" visible false
}
save_image -area $area -width $width $stem.png

if { [info exists ::env(PICTURE_GRID)] && !$::env(PICTURE_GRID) } {
  return
}

# the grid above the rails
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
foreach layer {M1 M2 M3 M4} {
  gui::set_display_controls "Layers/$layer" visible false
}
save_image -area $area -width $width ${stem}_grid.png
