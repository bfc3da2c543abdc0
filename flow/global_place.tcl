# The channel blockages serve the global placer alone. The legalizer and the
# placement checks take a density limit for a hard blockage, and the stream
# would carry them into the GDS, so all of them are removed here.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Spares come before the chains, so that their registers are stitched by
# place with the others.
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
