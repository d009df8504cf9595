set core_period 678
source [file join [file dirname [info script]] clocks.sdc]

# memory test: scan shift and test mode held off as in mission mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

# memory test: the BIST engine's select register drives all thirteen wrappers' multiplexers,
# so its inverted output is held low to time the BIST side of every macro pin
set_case_analysis 0 [get_pins {u_bist.bist_sel*/QN}]

# scan pins as in mission mode
set test_outside 420
source [file join [file dirname [info script]] ports.sdc]
