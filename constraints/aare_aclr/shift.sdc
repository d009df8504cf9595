set core_period 5000
set ctrl_period 5000
source [file join [file dirname [info script]] clocks.sdc]

# scan shift: the flops take scan_in and the clock gates pass the clock through their test enable
set_case_analysis 1 [get_ports {scan_en test_mode}]

# the tester drives and samples the chains at 200 MHz
set test_budget 2000
source [file join [file dirname [info script]] ports.sdc]
