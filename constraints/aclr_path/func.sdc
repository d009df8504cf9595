set core_period 678
source [file join [file dirname [info script]] clocks.sdc]

# mission mode: scan shift and test mode held off
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] ports.sdc]
