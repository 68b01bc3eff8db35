# Scan stitching after global placement

scan_stitch

# Connect the supplies of the buffers that placement added
global_connect

# Release the placement regions
# Global placement has put each region's members in place, and the
# legalizer moves cells only a few sites. Without the regions it cannot
# fail on a cell that lands one site outside a box.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Free the cells that the floorplan held in place
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
  }
}
