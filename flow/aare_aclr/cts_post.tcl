source $::env(FLOW_DIR)/aare_aclr/clock_branches.tcl

# The interrupt registers stand at the spine, 230 um from their pins on the west edge, and the
# tree clocks them with the top's registers, about 110 ps after the partitions' registers that
# the output budget counts from. Hung on the net above their leaf buffer, they launch one tree
# level earlier.
set early 0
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
    incr early
  }
}
utl::info FLW 984 "$early interrupt registers moved one tree level up."
source $::env(FLOW_DIR)/scripts/cts_post.tcl
