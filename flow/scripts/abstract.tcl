# One corner a session: with several loaded, every view takes the slow clock-to-output.
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

# views are written without port drivers, or the clock's driver counts into every arc
set ::port_drivers 0
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics as the stage has them: the final extraction, a fresh one of a routed design, or
# estimates from placement
set stage [file rootname [file tail $::env(ABSTRACT_ODB)]]
set spef [file rootname $::env(ABSTRACT_ODB)].spef
if { [file exists $spef] } {
  read_spef $spef
} elseif { [string match "5_*" $stage] } {
  # the timer sees an extraction only through a SPEF
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(ABSTRACT_DIR)/${stage}_$::env(ABSTRACT_CORNER).spef
  read_spef $::env(ABSTRACT_DIR)/${stage}_$::env(ABSTRACT_CORNER).spef
} else {
  estimate_parasitics -placement
}

# behind the tree the clock arcs carry the insertion delay, which the top's tree balances
if { ![string match "\[123\]_*" $stage] } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(ABSTRACT_CORNER) \
  $::env(ABSTRACT_DIR)/${name}_$::env(ABSTRACT_CORNER).lib
if { $::env(ABSTRACT_CORNER) == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
}
