# Slack of the ECO layout in one mode and corner, over the whole design and over the endpoints
# that the ECO touched; a touched endpoint under its margin fails the stage. Pin slacks come in
# the constraints' unit (ps), the design's worst in seconds.
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef [file rootname $::env(REPORT_ODB)].spef

proc ps { seconds } {
  return [format "%.1f" [expr { 1e12 * $seconds }]]
}

set tag "$::env(REPORT_MODE) $::env(REPORT_CORNER):"
set path_delay [expr { $::env(REPORT_CORNER) eq "fast" ? "min" : "max" }]
set margin [expr { $path_delay eq "min" ? $::env(ECO_HOLD_MARGIN) : $::env(ECO_SETUP_MARGIN) }]
puts "$tag design setup [ps [sta::worst_slack_cmd max]] hold [ps [sta::worst_slack_cmd min]]\
 tns [ps [sta::total_negative_slack_cmd max]] [ps [sta::total_negative_slack_cmd min]] (ps)"

set worst ""
set missed 0
foreach pin [get_pins $::env(ECO_ENDPOINTS)] {
  set slack [get_property $pin [expr { $path_delay eq "min" ? "slack_min" : "slack_max" }]]
  if { $slack eq "INF" || $slack eq "" } {
    puts "$tag [get_full_name $pin] untimed"
    incr missed
    continue
  }
  if { $worst eq "" || $slack < $worst } {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
  if { $slack < $margin } {
    puts "$tag [get_full_name $pin] [format %.1f $slack] ps under the margin of $margin ps"
    incr missed
  }
}
if { $worst eq "" } {
  error "ECO timing: no touched endpoint found"
}
puts "$tag touched [llength [get_pins $::env(ECO_ENDPOINTS)]] endpoints, worst $path_delay [format %.1f $worst] at $worst_pin (margin $margin)"
report_checks -path_delay $path_delay -to [get_pins $worst_pin] -format full -fields {cap slew fanout} \
  > $::env(REPORT_DIR)/$::env(REPORT_MODE)_$::env(REPORT_CORNER).touched.rpt
if { $missed } {
  error "ECO timing: $missed touched endpoints miss the margin"
}
