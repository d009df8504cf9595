set core_period 678
set ctrl_period 8138
source [file join [file dirname [info script]] clocks.sdc]

# mission mode: scan shift and test mode held off
set_case_analysis 0 [get_ports {scan_en test_mode}]

# the scan pins carry no data in mission mode, so they are timed over the whole period
set test_budget 0
source [file join [file dirname [info script]] ports.sdc]
