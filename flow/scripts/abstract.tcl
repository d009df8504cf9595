# One corner a session: with several loaded, every view takes the slow clock-to-output.
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

# views are written without port drivers, or the clock's driver counts into every arc
set ::port_drivers 0
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if { [string match "4_*" [file tail $::env(ABSTRACT_ODB)]] } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(ABSTRACT_CORNER) \
  $::env(ABSTRACT_DIR)/${name}_$::env(ABSTRACT_CORNER).lib
if { $::env(ABSTRACT_CORNER) == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
}
