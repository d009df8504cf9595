foreach lib $::env(CI_LIBS) {
  read_liberty $lib
}
read_db $::env(CI_ODB)
set mode $::env(CI_MODE)
set stem $::env(CI_REPORT_DIR)/${mode}_$::env(CI_CORNER)

# parasitics: one extraction a level, which every session reads back from its SPEF
if { ![file exists $::env(CI_SPEF)] } {
  extract_parasitics -ext_model_file $::env(CI_RC_RULES)
  write_spef $::env(CI_SPEF)
}
read_spef $::env(CI_SPEF)

# the budgets count from the built tree, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(CI_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $stem.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $stem.hold.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} > $stem.paths.rpt
check_setup -verbose > $stem.check.rpt

# unconstrained endpoints, as counted by check_setup
set unconstrained 0
set text [read [open $stem.check.rpt]]
if { [regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $text -> count] } {
  set unconstrained $count
} elseif { [string match "*nconstrained*" $text] } {
  error "unread unconstrained count in $stem.check.rpt"
}

proc slack_figure { value } {
  if { abs($value) > 1e20 } {
    return none
  }
  return [format "%.1f" $value]
}

set summary [open $stem.summary w]
puts $summary "mode $mode"
puts $summary "corner $::env(CI_CORNER)"
puts $summary "setup_worst_ps [slack_figure [worst_slack -max]]"
puts $summary "setup_tns_ps [slack_figure [total_negative_slack -max]]"
puts $summary "hold_worst_ps [slack_figure [worst_slack -min]]"
puts $summary "hold_tns_ps [slack_figure [total_negative_slack -min]]"
puts $summary "unconstrained_endpoints $unconstrained"
close $summary
