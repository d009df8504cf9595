source $::env(FLOW_DIR)/aare_aclr/clock_branches.tcl

# The interrupt registers stand at the spine, 230 um from their pins on the west edge, and
# across the hierarchy their output budget counts from a mean arrival that the partitions'
# registers, clocked earlier than the top's, pull forward. They are hung on the net above their
# leaf buffer behind a buffer of their own, so that they launch earlier while staying within
# the port registers' 5% of the period from the top's mean arrival.
set early {}
foreach port [get_ports $::env(CLOCK_EARLY_PORTS)] {
  set net [[ord::get_db_block] findNet [get_full_name $port]]
  foreach inst [pin_register_of $net 0] {
    if { ![[$inst getMaster] isSequential] } {
      continue
    }
    set clock [$inst findITerm CLK]
    set leaf [[$clock getNet] getFirstOutput]
    if { $leaf == "NULL" || ![string match "*BUF*" [[[$leaf getInst] getMaster] getName]] } {
      utl::warn FLW 983 "[$inst getName] has no leaf buffer to bypass."
      continue
    }
    $clock disconnect
    $clock connect [[[$leaf getInst] findITerm A] getNet]
    lappend early [$inst getName]
  }
}
if { [llength $early] > 0 } {
  insert_buffer -buffer_cell $::env(CLOCK_EARLY_BUFFER) -load_pins [lmap name $early { get_pins "$name/CLK" }] \
    -buffer_name clkbuf_early -net_name clknet_early
}
utl::info FLW 984 "[llength $early] interrupt registers moved one tree level up, behind a $::env(CLOCK_EARLY_BUFFER)."

# The DDC input registers stand at the south end of the spine, where the tree reaches them
# about 110 ps before the mean arrival that their input budget counts from, and repair padded
# their inputs for hold until setup failed. Behind a buffer of their own on each leaf net,
# they take one tree level more.
set leaves [dict create]
foreach port [get_ports $::env(CLOCK_LATE_PORTS)] {
  set net [[ord::get_db_block] findNet [get_full_name $port]]
  if { $net == "NULL" } {
    continue
  }
  foreach inst [pin_register_of $net 1] {
    if { [[$inst getMaster] isSequential] } {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [$inst getName]
    }
  }
}
set late 0
dict for {leaf names} $leaves {
  set pins [lmap name [lsort -unique $names] { get_pins "$name/CLK" }]
  insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins $pins \
    -buffer_name clkbuf_late -net_name clknet_late
  incr late [llength $pins]
}
utl::info FLW 985 "$late DDC input registers moved one tree level down, on [dict size $leaves] leaf nets."
source $::env(FLOW_DIR)/scripts/cts_post.tcl
