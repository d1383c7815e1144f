source $::env(FLOW_DIR)/padding.tcl

# FENCES
# The fences have served once global placement is done. The detailed placer crashed in its
# padding check beside an exclusive region (DPL, signal 11 in checkPadding), so the regions
# are removed here and legalization moves their cells only locally.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  utl::info FLW 931 "Fence [$region getName] removed before legalization."
  odb::dbRegion_destroy $region
}
