# The detailed placer clears every placement blockage whatever its density, so the hold bands
# come out before legalisation. Global placement has already spread the cells there to half
# density, and the room left is what timing repair fills later.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

# REPAIR BUFFERS ON THE GRID
# Buffers that placement repair added have no supply connections until the rules are applied again.
global_connect
