source $::env(FLOW_DIR)/scripts/pins.tcl
source $::env(FLOW_DIR)/scripts/scan.tcl

set die [[ord::get_db_block] getDieArea]
set die_w [ord::dbu_to_microns [$die xMax]]
set die_h [ord::dbu_to_microns [$die yMax]]
set path_w [ord::dbu_to_microns [[[ord::get_db] findMaster aclr_path] getWidth]]
set pin_pitch 0.192

# scan ports of each partition, found through its pins, and the top's own chains
proc scan_ports_of { inst } {
  set ports {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]] } {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "aclr_path" } {
    lappend partitions [$inst getName]
  }
}
set chained {}
foreach name [lsort -dictionary $partitions] group {path0 path1 path2 path3} {
  set ports [lsort -dictionary [scan_ports_of [[ord::get_db_block] findInst $name]]]
  set $group [interleave [lsearch -all -inline $ports "scan_in*"] [lsearch -all -inline $ports "scan_out*"]]
  lappend chained {*}$ports
}
set top {}
foreach port [interleave [port_bits scan_in] [port_bits scan_out]] {
  if { $port ni $chained } {
    lappend top $port
  }
}
utl::info FLW 925 "Scan ports: [llength $path0] on each partition, [llength $top] on the top's own chains."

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
