set core_period 678
set ctrl_period 8138
source [file join [file dirname [info script]] clocks.sdc]

# mission mode: scan shift and test mode held off
set_case_analysis 0 [get_ports {scan_en test_mode}]

# scan pins are static here, so the tester keeps 100 ps, and the wire to a partition's scan
# pins stays within the 420 ps that the partition leaves outside
set test_budget 100
source [file join [file dirname [info script]] ports.sdc]
