set core_period 678
set ctrl_period 8138
source [file join [file dirname [info script]] clocks.sdc]

# memory test: scan shift and test mode held off as in mission mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

# memory test: the BIST select register of each unit drives its wrappers' multiplexers, so
# its inverted output is held low to time the BIST side of every macro pin
set_case_analysis 0 [get_pins {u_coef.bist_sel_q*/QN u_mask.bist_sel_q*/QN u_log.bist_sel_q*/QN}]

# scan pins as in mission mode
set test_budget 10
source [file join [file dirname [info script]] ports.sdc]
