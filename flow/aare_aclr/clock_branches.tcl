source $::env(FLOW_DIR)/scripts/pin_registers.tcl

# The trunk ends at the die centre in four equal branches, one to each partition's clock pin.
# A buffer as near the centre as the rows allow follows the tree's split above the partitions'
# pins, and each branch buffer stands the same distance from it, on the way to its pin.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

# partition clock pins and the buffers above each, up to the clock port
set clock_pins {}
set chains {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $::env(PIN_REGISTER_BLOCKS) } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "CLOCK" } {
      continue
    }
    set above {}
    while { [set driver [$net getFirstOutput]] != "NULL" } {
      lappend above [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    lappend clock_pins $iterm
    lappend chains [lreverse $above]
  }
}
if { [llength $clock_pins] != 4 } {
  utl::error FLW 981 "Expected four partition clock pins, found [llength $clock_pins]."
}

# the deepest buffer above all four pins; the centre buffer takes its input
set split ""
foreach inst [lindex $chains 0] {
  set shared 1
  foreach chain $chains {
    if { $inst ni $chain } {
      set shared 0
    }
  }
  if { $shared } {
    set split $inst
  }
}
set split_net [[$split findITerm Y] getNet]

set die [$block getDieArea]
set centre_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set centre_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
set free [pin_free_rows]
proc place_buffer { name master x y net_in free_name } {
  upvar $free_name free
  set block [ord::get_db_block]
  set width [$master getWidth]
  lassign [pin_nearest_spot $free $x $y $width] line gap spot_x orient
  pin_take_spot free $line $gap $spot_x $width
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $spot_x $line
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net_in
  set net_out [odb::dbNet_create $block ${name}_net]
  $net_out setSigType CLOCK
  [$inst findITerm Y] connect $net_out
  return $inst
}
set centre [place_buffer clkbuf_centre $buffer_master $centre_x $centre_y $split_net free]
lassign [[$centre findITerm Y] getAvgXY] found centre_x centre_y
set centre_net [[$centre findITerm Y] getNet]

set reach -1
foreach iterm $clock_pins {
  lassign [$iterm getAvgXY] found x y
  set distance [expr { abs($x - $centre_x) }]
  if { $reach < 0 || $distance < $reach } {
    set reach $distance
  }
}
set index 0
set replaced {}
foreach iterm $clock_pins {
  lassign [$iterm getAvgXY] found x y
  set side [expr { $x < $centre_x ? -1 : 1 }]
  set branch [place_buffer clkbuf_branch_$index $buffer_master [expr { $centre_x + $side * $reach }] $y \
    $centre_net free]
  lappend replaced [[$iterm getNet] getFirstOutput]
  $iterm disconnect
  $iterm connect [[$branch findITerm Y] getNet]
  incr index
}

# the buffers that drove the partitions' pins alone are left without loads
proc prune { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 } {
    return
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  prune $input
}
foreach net [lsort -unique [lmap driver $replaced { $driver getNet }]] {
  prune $net
}

# The rest of the split's loads, the top's own tree, hang below the centre too, so that both
# sides of the builder's balance against the partitions' insertion delay gain one level.
foreach iterm [$split_net getITerms] {
  if { [$iterm isInputSignal] && [$iterm getInst] != $centre } {
    $iterm disconnect
    $iterm connect $centre_net
  }
}

# the new buffers join the supply nets by the grid's rules
global_connect

utl::info FLW 982 [format "Clock branches: centre buffer beside %s, four branches of %.1f um." \
  [$split getName] [ord::dbu_to_microns $reach]]
