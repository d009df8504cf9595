set ddc_inputs [get_ports {ddc_valid ddc*_data*}]
set irq_outputs [get_ports {irq_done irq_alarm*}]
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]

# scan chains: the stitch gives the ctrl_clk flops the last chain, so its two ports are timed
# on ctrl_clk and every other chain's on clk
set ctrl_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $ctrl_chain} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set test_inputs [get_ports [concat scan_en test_mode $core_scan_in]]
set test_outputs [get_ports $core_scan_out]
set ctrl_test_inputs [get_ports "scan_in\[$ctrl_chain\]"]
set ctrl_test_outputs [get_ports "scan_out\[$ctrl_chain\]"]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

# ddc streams and interrupts
set_input_delay {*}$core_outside -max 270 $ddc_inputs
set_input_delay {*}$core_outside -min 0 $ddc_inputs
set_output_delay {*}$core_outside -max 340 $irq_outputs
set_output_delay {*}$core_outside -min 0 $irq_outputs

# register port
set_input_delay {*}$ctrl_outside -max 3700 $reg_inputs
set_input_delay {*}$ctrl_outside -min 0 $reg_inputs
set_output_delay {*}$ctrl_outside -max 3700 $reg_outputs
set_output_delay {*}$ctrl_outside -min 0 $reg_outputs

# scan and test pins, with the tester's share set by the mode
set_input_delay {*}$core_outside -max $test_budget $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max $test_budget $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs
set_input_delay {*}$ctrl_outside -max $test_budget $ctrl_test_inputs
set_input_delay {*}$ctrl_outside -min 0 $ctrl_test_inputs
set_output_delay {*}$ctrl_outside -max $test_budget $ctrl_test_outputs
set_output_delay {*}$ctrl_outside -min 0 $ctrl_test_outputs

# resets: asserted asynchronously and released through a synchronizer in each domain, so
# only the assertion is timed, within one core period
set_max_delay 678 -ignore_clock_latency -from [get_ports {rst_n ctrl_rst_n}]
# resets: the synchronizers take the release, so no hold check applies
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]

# register port crossing: request and acknowledge pass two-flop synchronizers and the
# address and data stay held while they cross, so one core period bounds every path
set_max_delay 678 -ignore_clock_latency -from [get_clocks ctrl_clk] -to [get_clocks clk]
# register port crossing: the synchronizers take the change, so no hold check applies
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks clk]
# register port crossing, the return half: read data and acknowledge held as above
set_max_delay 678 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctrl_clk]
# register port crossing, the return half: no hold check, as above
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctrl_clk]
