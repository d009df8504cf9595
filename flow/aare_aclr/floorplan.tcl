source $::env(FLOW_DIR)/scripts/pins.tcl
source $::env(FLOW_DIR)/scripts/scan.tcl

set die [[ord::get_db_block] getDieArea]
set die_w [ord::dbu_to_microns [$die xMax]]
set die_h [ord::dbu_to_microns [$die yMax]]
set path_w [ord::dbu_to_microns [[[ord::get_db] findMaster aclr_path] getWidth]]
set pin_pitch 0.192

# scan ports of each partition and of the top's own chains
set scan_in [port_bits scan_in]
set scan_out [port_bits scan_out]
foreach chains {path0 path1 path2 path3 top} first {0 40 80 120 160} last {39 79 119 159 175} {
  set $chains [interleave [lrange $scan_in $first $last] [lrange $scan_out $first $last]]
}

# west edge, south to north, around the mouth of the channel between the rows
set west_pins [concat \
  $path0 $path3 \
  scan_en test_mode $top \
  reg_req reg_we [port_bits reg_addr] [port_bits reg_wdata] reg_ack [port_bits reg_rdata] \
  ctrl_clk ctrl_rst_n clk rst_n \
  irq_done [port_bits irq_alarm] \
  $path1 $path2]
set clock_index [lsearch $west_pins clk]
set west_start [expr { $die_h / 2 - $clock_index * $pin_pitch }]
place_pin_row $west_pins M4 0 $west_start 0 $pin_pitch

# south end of the spine, in path order
set south_pins [concat ddc_valid \
  [port_bits ddc0_data] [port_bits ddc1_data] [port_bits ddc2_data] [port_bits ddc3_data]]
set spine_x [expr { $::env(TOP_CHANNEL) + $path_w }]
place_pin_row $south_pins M5 [expr { $spine_x + 4.0 }] 0 $pin_pitch 0

check_pin_lists [concat $west_pins $south_pins]
scan_swap_flops
