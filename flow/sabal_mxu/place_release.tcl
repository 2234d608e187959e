# ============================================================================
# place_release.tcl : strips released, revision pairs and spares placed
# ============================================================================

set block [ord::get_db_block]

foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# The mouths' hard blockages hold for global placement only
set opened 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
utl::info FLW 935 "$opened channel mouths opened after global placement"

# ============================================================================
# Revision pairs and spare groups
# ============================================================================

# Global placement can leave a register over a tile, which legalization then
# moves into the nearest channel. The spare groups are swept from legal
# places, or such a register ends up far from the group placed for it: 33 um
# in the first layout of the reset mends' RTL (run r38).
detailed_placement

source [file join [file dirname [info script]] revision_place.tcl]
source [file join [file dirname [info script]] spares.tcl]
