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

# port paths apart, the scan ports by themselves
proc worst_slack { args } {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
  if { [llength $paths] == 0 } {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%.1f (%s to %s)" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
proc ports_but_scan { ports } {
  set names {}
  foreach port $ports {
    if { ![string match "scan_*" [get_full_name $port]] } {
      lappend names [get_full_name $port]
    }
  }
  return [get_ports $names]
}
set inputs [ports_but_scan [all_inputs -no_clocks]]
set outputs [ports_but_scan [all_outputs]]
puts "$::env(REPORT_MODE): inputs [worst_slack -from $inputs]"
puts "$::env(REPORT_MODE): outputs [worst_slack -to $outputs]"
puts "$::env(REPORT_MODE): scan inputs [worst_slack -from [get_ports scan_in*]]"
puts "$::env(REPORT_MODE): scan outputs [worst_slack -to [get_ports scan_out*]]"
report_checks -from $inputs -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $stem.inputs.rpt
report_checks -to $outputs -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $stem.outputs.rpt

# congestion of a trial route in the functional mode
if { $::env(REPORT_MODE) == "func" } {
  set_global_routing_layer_adjustment M2-$::env(REPORT_TOP_LAYER) 0.25
  set_routing_layers -signal M2-$::env(REPORT_TOP_LAYER) -clock M4-$::env(REPORT_TOP_LAYER)
  global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
}
