# POST_DETAIL_ROUTE_TCL hook: laypnr's repair on the extracted routed design
# A level's own steps ahead of the repair stand in ROUTED_PRE_TCL, when its config.mk sets it.
if { [info exists ::env(ROUTED_PRE_TCL)] && $::env(ROUTED_PRE_TCL) != "" } {
  source $::env(ROUTED_PRE_TCL)
}
# Setup and hold are repaired on the flow's own extraction (exact, as the final report takes
# it), rerouted and extracted again,
# until they meet the margins that the level's config.mk sets.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -rounds 6 -more_rounds -all_gains -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $rules -exact]
