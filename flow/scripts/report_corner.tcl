# One mode and one corner a session, as sign-off times them.
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $::env(REPORT_ODB)].spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  # the timer sees an extraction only through a SPEF
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(REPORT_DIR)/$::env(REPORT_CORNER).spef
  read_spef $::env(REPORT_DIR)/$::env(REPORT_CORNER).spef
}

set stem $::env(REPORT_DIR)/$::env(REPORT_MODE)_$::env(REPORT_CORNER)
set tag "$::env(REPORT_MODE) $::env(REPORT_CORNER):"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $stem.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $stem.hold.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap} > $stem.paths.rpt
report_clock_skew -include_internal_latency > $stem.skew.rpt
report_clock_skew -hold -include_internal_latency >> $stem.skew.rpt
report_clock_latency -include_internal_latency > $stem.latency.rpt
# the timer's own units are seconds
proc ps { seconds } {
  return [format "%.1f" [expr { 1e12 * $seconds }]]
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts "$tag setup wns [ps [expr { min(0, $setup) }]] tns [ps [sta::total_negative_slack_cmd max]] worst [ps $setup],\
 hold wns [ps [expr { min(0, $hold) }]] tns [ps [sta::total_negative_slack_cmd min]] worst [ps $hold] (ps)"
