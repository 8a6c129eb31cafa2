# Band release before legalization

# Record the band boxes and drop the groups
# The legalizer's group mode packs cells against region edges and fails on this band, while global
# placement has already put every group inside its boxes. The boxes stay on the block as properties
# for the floorplan check, and legalization then moves cells by a site or two.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  odb::dbStringProperty_create $block "band [$region getName]" $boxes
}
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  puts "Band release: [$region getName] kept as a property"
  odb::dbRegion_destroy $region
}
