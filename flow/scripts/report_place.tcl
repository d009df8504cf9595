foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# setup at the slow corner
set stem $::env(REPORT_DIR)/$::env(REPORT_MODE)
report_tns > $stem.tns.rpt
report_wns > $stem.wns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $stem.paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $stem.ends.rpt
puts "$::env(REPORT_MODE): [string trim [read [open $stem.wns.rpt]]], [string trim [read [open $stem.tns.rpt]]]"

# congestion of a trial route in the functional mode
if { $::env(REPORT_MODE) == "func" } {
  set_global_routing_layer_adjustment M2-$::env(REPORT_TOP_LAYER) 0.25
  set_routing_layers -signal M2-$::env(REPORT_TOP_LAYER) -clock M4-$::env(REPORT_TOP_LAYER)
  global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
}
