set core_period 5000
source [file join [file dirname [info script]] clocks.sdc]

# scan shift: the flops take scan_in and the clock gates pass the clock through their test enable
set_case_analysis 1 [get_ports {scan_en test_mode}]

# the tester's 2000 ps at the top's pins and the top's own 420 ps lie outside the partition
set test_outside 2420
source [file join [file dirname [info script]] ports.sdc]
