set core_period 678
set ctrl_period 8138
source [file join [file dirname [info script]] clocks.sdc]

# mission mode: scan shift and test mode held off
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The scan pins carry no data in mission mode, so the tester keeps a nominal 10 ps, as a
# budget must be above 0, and the chip has the rest of the period.
set test_budget 10
source [file join [file dirname [info script]] ports.sdc]
