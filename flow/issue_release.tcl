# the legalizer takes a partial blockage for a hard one and would empty the issue region, so the region
# turns soft before legalization; the placement check then holds its density
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}
