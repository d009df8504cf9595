set core_period 678
set ctrl_period 8138
source [file join [file dirname [info script]] clocks.sdc]

# Layout runs with scan_en and test_mode free, so that repair sees the scan flops' shift
# paths and fixes their hold; the sign-off modes hold both by case analysis.
set test_budget 10
source [file join [file dirname [info script]] ports.sdc]

# scan_en and test_mode stand still in every mode, so no path from them is timed here either
set_false_path -from [get_ports {scan_en test_mode}]
