# The floorplan's placement blockages only steer global placement: legalisation rejects the
# fixed taps under them, and repair may put repeaters into the channels.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
