# A metal-only change of one REVISION bit on a copy of the ECO'd top: the bit's select takes the
# spare tie of the other value, and only the two tie nets are routed again, every other net held.

read_db $::env(METAL_START_ODB)
set block [ord::get_db_block]
set bit $::env(METAL_BIT)

source $::env(ECO_ROUTE_SETTINGS)
global_route -start_incremental -allow_congestion

set select [$block findInst "eco_revision_select_$bit"]
set spare [$block findInst "eco_revision_spare_$bit"]
if { $select == "NULL" || $spare == "NULL" } {
  error "metal change: bit $bit has no select or spare"
}
set spare_pin [expr { [string match TIEHI* [[$spare getMaster] getName]] ? "H" : "L" }]
set old_net [[$select findITerm A2] getNet]
set new_net [odb::dbNet_create $block "eco_revision_spare_bit_$bit"]
$new_net setSigType SIGNAL
[$select findITerm A2] disconnect
[$spare findITerm $spare_pin] connect $new_net
[$select findITerm A2] connect $new_net
puts "metal change: bit $bit select [$select getName] from [$old_net getName] to [$new_net getName], driven by [$spare getName] ([[$spare getMaster] getName])"

foreach net [list $old_net $new_net] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
# every other net keeps its wires
set held {}
foreach net [$block getNets] {
  if { $net != $old_net && $net != $new_net && [$net getWire] != "NULL" && ![$net isSpecial] } {
    $net setWireType FIXED
    lappend held $net
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(METAL_DRC_REPORT)
foreach net $held {
  $net setWireType ROUTED
}
source $::env(ECO_CHECK_HOOK)

write_db $::env(METAL_OUT_ODB)
write_def $::env(METAL_OUT_DEF)
