source $::env(FLOW_DIR)/scripts/scan.tcl
source $::env(FLOW_DIR)/scripts/pin_registers.tcl

# Chains follow the cells' places, so a first placement comes before the stitch;
# the flow skips its own when every pin is already fixed.
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# pin registers first, so that the chains are stitched through them where they stand
place_pin_registers [env_var_or_empty PIN_REGISTER_BLOCKS]

scan_stitch_chains $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_MAX) $::env(SCAN_CHAIN_BASE)
