source $::env(FLOW_DIR)/scripts/pins.tcl
source $::env(FLOW_DIR)/scripts/scan.tcl

# partition ports at the interface corner, in the order of the top's buses
set east_pins [concat \
  clk rst_n coef_first [port_bits coef_data] \
  seq_run seq_clear seq_check [port_bits seq_warmup] [port_bits seq_frames] \
  bus_req bus_we [port_bits bus_addr] [port_bits bus_wdata] bus_ack [port_bits bus_rdata] \
  stat_busy stat_done stat_error stat_bist_done stat_bist_fail \
  res_valid [port_bits res_data] \
  ddc_valid [port_bits ddc_data]]
set north_pins [concat test_mode scan_en [interleave [port_bits scan_in] [port_bits scan_out]]]
check_pin_lists [concat $east_pins $north_pins]

set die [[ord::get_db_block] getDieArea]
set die_w [ord::dbu_to_microns [$die xMax]]
set die_h [ord::dbu_to_microns [$die yMax]]
set pin_pitch 0.192
set corner_gap 1.5
place_pin_row $east_pins M4 $die_w [expr { $die_h - $corner_gap }] 0 [expr { -$pin_pitch }]
place_pin_row $north_pins M5 [expr { $die_w - $corner_gap }] $die_h [expr { -$pin_pitch }] 0

scan_swap_flops
