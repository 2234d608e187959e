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

source [file join [file dirname [info script]] revision_place.tcl]
source [file join [file dirname [info script]] spares.tcl]
