set core_period 678
set ctrl_period 8138
source [file join [file dirname [info script]] clocks.sdc]

# Layout runs with scan_en and test_mode free, so that repair sees the scan flops' shift
# paths and fixes their hold; the sign-off modes hold both by case analysis.
set test_budget 10
source [file join [file dirname [info script]] ports.sdc]

# scan_en and test_mode stand still in every mode, so no path from them is timed here either
set_false_path -from [get_ports {scan_en test_mode}]

# The REVISION ECO puts a select ahead of bits 15:0 of the hub's read data register, which
# costs those paths about 35 ps, so the layout leaves them 40 ps beyond the period.
for {set bit 0} {$bit < 16} {incr bit} {
  set_max_delay [expr {$core_period - 40}] -to [get_pins "u_hub.rdata_q\\\[$bit\\\]\$_DFFE_PP_/D"]
}

# Flat timing across the hierarchy takes its reference among the partitions' registers too, and
# there the interrupt outputs read some 55 ps less than the top alone reads them, so the layout
# gives them 60 ps more of the outside budget.
set_output_delay {*}$core_outside -max 400 [get_ports {irq_done irq_alarm*}]

# Before routing, the tree's estimates clock the DDC input registers later against the ports'
# reference than the routed tree does: in the flow's own timer the median hold slack of their
# inputs at the fast corner read +9.5 ps after the tree and +36.9 ps routed, and their setup
# slack at the slow corner +56.2 and +8.9 ps. Hold repair padded them for hold that routing gave
# back, until setup failed. Up to routing, the layout takes their hold 25 ps easier; the routed
# repair reads these constraints again with ::ddc_hold_relief at 0 and repairs them in full
# (flow/aare_aclr/route_post.tcl).
if {![info exists ::ddc_hold_relief]} {
  set ::ddc_hold_relief 25
}
set_input_delay {*}$core_outside -min $::ddc_hold_relief [get_ports {ddc_valid ddc*_data*}]
