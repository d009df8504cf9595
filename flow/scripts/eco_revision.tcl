# REVISION register as an ECO on the top's routed database: a decode of six gates, and on each
# of bits 15:0 of the read data register a select that takes the tie cell's value on a read of
# 0x0023, a tie cell and a spare tie of the other value. No start cell moves; fillers give room.

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set plan [open $::env(ECO_PLAN) w]

# start placement, to prove that nothing moved
array set start_place {}
foreach inst [$block getInsts] {
  set start_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# the flow's layers and adjustments, and a global route session that the edits update
source $::env(ECO_ROUTE_SETTINGS)
global_route -start_incremental -allow_congestion

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    error "ECO: no instance $name in the start database"
  }
  return $inst
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "ECO: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# registers, as synthesis names them
proc register { name } {
  return [find_inst "u_hub.[string map {[ \\[ ] \\]} $name]\$_DFFE_PP_"]
}

set touched_nets {}
set new_insts {}

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net == "NULL" } {
    error "ECO: net $name exists"
  }
  $net setSigType SIGNAL
  lappend ::touched_nets $net
  return $net
}

proc new_inst { master name x y } {
  set master_object [[ord::get_db] findMaster $master]
  if { $master_object == "NULL" } {
    error "ECO: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master_object $name]
  if { $inst == "NULL" } {
    error "ECO: instance $name exists"
  }
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  lappend ::new_insts $inst
  return $inst
}

proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    error "ECO: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
  if { [lsearch -exact $::touched_nets $net] < 0 } {
    lappend ::touched_nets $net
  }
}

proc centre { insts } {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  return [list [expr { $x / [llength $insts] }] [expr { $y / [llength $insts] }]]
}

# decode: exec (state 2), kind_top and address 0x23, from the registers' inverted outputs
# A small buffer beside each register takes its output, since the read mux's decode hangs on the
# same nets and a long branch to the new gates would slow it.
set vt $::env(ECO_VT)
set sources {}
set source_nets {}
foreach name {state[0] state[1] state[2] kind_top cmd_addr[0] cmd_addr[1] cmd_addr[2] cmd_addr[3] cmd_addr[4] cmd_addr[5]} {
  set inst [register $name]
  lassign [centre [list $inst]] x y
  set tap [new_inst BUFx2_ASAP7_75t_$vt "eco_revision_tap_[string map {[ _ ] {}} $name]" $x $y]
  set register_net [pin_net $inst QN]
  connect $tap A $register_net
  set qn($name) [new_net "[$tap getName]_y"]
  connect $tap Y $qn($name)
  lappend sources $inst
  lappend source_nets $register_net
}
lassign [centre $sources] decode_x decode_y

set and_a [new_inst AND3x1_ASAP7_75t_$vt eco_revision_and_a $decode_x $decode_y]
set and_b [new_inst AND2x2_ASAP7_75t_$vt eco_revision_and_b $decode_x $decode_y]
set nor_a [new_inst NOR3x1_ASAP7_75t_$vt eco_revision_nor_a $decode_x $decode_y]
set nor_b [new_inst NOR2x1_ASAP7_75t_$vt eco_revision_nor_b $decode_x $decode_y]
set hit_gate [new_inst AND4x2_ASAP7_75t_$vt eco_revision_hit_and $decode_x $decode_y]
set hit_inverter [new_inst INVx3_ASAP7_75t_$vt eco_revision_hit_inv $decode_x $decode_y]

connect $and_a A $qn(state[2])
connect $and_a B $qn(state[0])
connect $and_a C $qn(cmd_addr[4])
connect $and_b A $qn(cmd_addr[3])
connect $and_b B $qn(cmd_addr[2])
connect $nor_a A $qn(state[1])
connect $nor_a B $qn(kind_top)
connect $nor_a C $qn(cmd_addr[5])
connect $nor_b A $qn(cmd_addr[1])
connect $nor_b B $qn(cmd_addr[0])
foreach gate [list $and_a $and_b $nor_a $nor_b] pin {A B C D} {
  set net [new_net "[$gate getName]_y"]
  connect $gate Y $net
  connect $hit_gate $pin $net
}
set hit [new_net eco_revision_hit]
connect $hit_gate Y $hit
connect $hit_inverter A $hit
set hit_n [new_net eco_revision_hit_n]
connect $hit_inverter Y $hit_n

# Each bit: the AO22 between the read mux and the register, the tie and its spare. Where the
# read mux ends in an inverter that feeds only the register, an OAI22 on the inverter's input
# takes its place with the tie of the inverse value, which saves the inverter's delay.
set value $::env(ECO_REVISION)
set tie_format $::env(ECO_TIE_NAME)
set removed_logic {}
for { set bit 0 } { $bit < 16 } { incr bit } {
  set flop [register "rdata_q\[$bit\]"]
  set mux_net [pin_net $flop D]
  lassign [centre [list $flop]] x y
  set driver ""
  foreach iterm [$mux_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  set fold [expr { $driver ne "" && [string match INVx* [[$driver getMaster] getName]] && [llength [$mux_net getITerms]] == 2 }]
  set one [expr { ($value >> $bit) & 1 }]
  set tie_one [expr { $fold ? !$one : $one }]
  set tie_master [expr { $tie_one ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R" }]
  set spare_master [expr { $tie_one ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R" }]
  set tie_name [expr { $fold ? "eco_revision_tie_inverse_$bit" : [format $tie_format $bit] }]
  set tie [new_inst $tie_master $tie_name $x $y]
  set spare [new_inst $spare_master "eco_revision_spare_$bit" $x $y]
  set bit_net [new_net "eco_revision_bit_$bit"]
  connect $tie [expr { $tie_one ? "H" : "L" }] $bit_net
  set d_net [new_net "eco_revision_d_$bit"]
  [$flop findITerm D] disconnect
  connect $flop D $d_net
  if { $fold } {
    set select [new_inst OAI22x1_ASAP7_75t_$::env(ECO_SELECT_VT) "eco_revision_select_$bit" $x $y]
    set mux_input [pin_net $driver A]
    set driver_name [$driver getName]
    set driver_master [[$driver getMaster] getName]
    [$driver findITerm A] disconnect
    [$driver findITerm Y] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $mux_net
    lappend removed_logic "$driver_name $driver_master"
    connect $select Y $d_net
    connect $select A1 $hit_n
    connect $select A2 $bit_net
    connect $select B1 $hit
    connect $select B2 $mux_input
    puts $plan "bit $bit value $one tie [$tie getName] $tie_master (inverse) spare [$spare getName] $spare_master select [$select getName] OAI22 in place of $driver_name ($driver_master) on [$mux_input getName]"
  } else {
    set select [new_inst AO22x1_ASAP7_75t_$::env(ECO_SELECT_VT) "eco_revision_select_$bit" $x $y]
    lappend touched_nets $mux_net
    connect $select Y $d_net
    connect $select A1 $hit
    connect $select A2 $bit_net
    connect $select B1 $hit_n
    connect $select B2 $mux_net
    puts $plan "bit $bit value $one tie [$tie getName] $tie_master spare [$spare getName] $spare_master select [$select getName] AO22 on [$mux_net getName]"
  }
}
lappend touched_nets {*}$source_nets
set touched_nets [lsort -unique $touched_nets]

# room: fillers around each new cell go, every start cell is held, the new cells are legalized
set keep_x [expr { round($::env(ECO_ROOM_X) * $dbu) }]
set keep_y [expr { round($::env(ECO_ROOM_Y) * $dbu) }]
set removed {}
foreach inst [$block getInsts] {
  if { ![regexp $::env(ECO_FILL_PATTERN) [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  foreach new $new_insts {
    lassign [$new getLocation] x y
    if { [$box xMax] > $x - $keep_x && [$box xMin] < $x + $keep_x && [$box yMax] > $y - $keep_y && [$box yMin] < $y + $keep_y } {
      lappend removed $inst
      break
    }
  }
}
foreach inst $removed {
  puts $plan "removed filler [$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}

set held {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_insts $inst] >= 0 } {
    continue
  }
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# a bad input for the check below, used only to see it fail: the named start cell is moved by
# one site after legalisation
if { [info exists ::env(ECO_MOVE_START_CELL)] } {
  set inst [find_inst $::env(ECO_MOVE_START_CELL)]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign [$inst getLocation] x y
  $inst setLocation [expr { $x + $site_width }] $y
  puts "ECO: bad input, $::env(ECO_MOVE_START_CELL) moved by one site"
}

# no start cell moved or changed master
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists start_place($name)] } {
    continue
  }
  if { [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $start_place($name) } {
    puts "ECO: $name moved"
    incr moved
  }
}
set missing 0
foreach name [array names start_place] {
  if { [$block findInst $name] == "NULL" } {
    incr missing
  }
}
if { $missing != [llength $removed] + [llength $removed_logic] } {
  error "ECO: $missing start cells are gone, against [llength $removed] fillers and [llength $removed_logic] cells that the plan removes"
}
if { $moved } {
  error "ECO: $moved start cells moved"
}

filler_placement -prefix ECO_FILL_ $::env(ECO_FILL_CELLS)
global_connect
set added_fill 0
foreach inst [$block getInsts] {
  if { [string match ECO_FILL_* [$inst getName]] } {
    incr added_fill
  }
}

foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $plan "added [$inst getName] [[$inst getMaster] getName] at [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]"
}

# routes of the touched nets only
foreach net $touched_nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
# Every other net keeps its wires as they are; only those with metal over a new cell's pins on
# the lowest layers may move, so that the router can reach the pins. Clock nets never move.
set access_layers $::env(ECO_ACCESS_LAYERS)
set reach [expr { round($::env(ECO_ACCESS_REACH) * $dbu) }]
set windows {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL" } {
      continue
    }
    set box [$iterm getBBox]
    lappend windows [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
      [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
  }
}
proc overlaps { box window } {
  lassign $window x0 y0 x1 y1
  return [expr { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 }]
}
set held_nets {}
set freed_nets {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if { [lsearch -exact $touched_nets $net] >= 0 || [$net getWire] == "NULL" || [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  set near 0
  foreach window [expr { [$net getSigType] eq "CLOCK" ? {} : $windows }] {
    if { [overlaps [$wire getBBox] $window] } {
      set near 1
      break
    }
  }
  set free 0
  if { $near } {
    $walker begin $wire
    while { !$free && [$walker next $shape] } {
      if { [$shape isVia] } {
        set layers {}
        foreach box [[$shape getTechVia] getBoxes] { lappend layers [[$box getTechLayer] getName] }
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      set low 0
      foreach layer $layers { if { [lsearch -exact $access_layers $layer] >= 0 } { set low 1 } }
      if { !$low } { continue }
      foreach window $windows {
        lassign $window x0 y0 x1 y1
        if { [$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1 } {
          set free 1
          break
        }
      }
    }
  }
  if { $free } {
    lappend freed_nets $net
  } else {
    $net setWireType FIXED
    lappend held_nets $net
  }
}
puts "ECO: [llength $held_nets] nets held, [llength $freed_nets] free over new pins"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_DRC_REPORT)
foreach net $held_nets {
  $net setWireType ROUTED
}
source $::env(ECO_CHECK_HOOK)

puts $plan "cells_added [expr { [llength $new_insts] + $added_fill }] (logic [llength $new_insts], fillers $added_fill)"
puts $plan "cells_removed [expr { [llength $removed] + [llength $removed_logic] }] (fillers [llength $removed], logic [llength $removed_logic]: [join $removed_logic {, }])"
puts $plan "nets_touched [llength $touched_nets] (rewired [llength $touched_nets], over new pins [llength $freed_nets])"
puts $plan "nets_rerouted [expr { [llength $touched_nets] + [llength $freed_nets] }] at most"
foreach net $touched_nets {
  puts $plan "net [$net getName] rewired"
}
foreach net $freed_nets {
  puts $plan "net [$net getName] over a new pin"
}
close $plan

write_db $::env(ECO_OUT_ODB)
