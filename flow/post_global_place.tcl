# The multiplier regions guide global placement only. The legalizer keeps
# every cell outside a group out of its region, and the repair and tree
# buffers of the multipliers' nets join no group, so the regions are removed
# once the cells have their places.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] scan_stitch.tcl]
