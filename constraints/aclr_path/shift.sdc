set core_period 5000
source [file join [file dirname [info script]] clocks.sdc]

# scan shift: the flops take scan_in and the clock gates pass the clock through their test enable
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] ports.sdc]
