# Detailed placement setup

# Open the pin channels to the legalizer
# The detailed placer treats a partial blockage as full, so cells that global
# placement left in a channel would find no site. The channels become soft
# here, which keeps them in the database for the floorplan check.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}
