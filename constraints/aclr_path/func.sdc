set core_period 678
source [file join [file dirname [info script]] clocks.sdc]

# mission mode: scan shift and test mode held off
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The scan pins carry no data here, but the top times its scan ports over the whole period,
# so the top's port buffer and channel wire take the 420 ps that a register takes elsewhere.
set test_outside 420
source [file join [file dirname [info script]] ports.sdc]
