set data_inputs [get_ports {rst_n ddc_* coef_* bus_req bus_we bus_addr* bus_wdata* seq_* scan_en test_mode scan_in*}]
set data_outputs [get_ports {bus_ack bus_rdata* res_* stat_* scan_out*}]

# drivers and loads
# a timing view is written with port_drivers 0, because a driver on clk would add its delay to every arc
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3.0 $data_outputs

# budgets against the top
# every port path between the levels is flop, wire, flop, and 678 ps less 20 ps of setup
# uncertainty leaves 658 ps for it. the top takes 420 ps: clock-to-output or setup of its own
# register, the repeated wire through the channel to the interface corner, and up to 120 ps
# of skew between the two clock trees. the partition keeps 238 ps for the port buffer, the
# wire to its pin register and that register's setup or clock-to-output. hold counts from
# the mean clock arrival, with no credit for the top's wire.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 420 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 420 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
