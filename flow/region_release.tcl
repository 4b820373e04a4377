# Region release before legalising

# Drop the soft regions
# They have steered global placement. The legaliser keeps out of a region every cell that is
# not its member, so ties and repair buffers would be pushed into the pass-through channel.
set block [ord::get_db_block]
set released [lmap region [$block getRegions] { $region getName }]
foreach group [$block getGroups] {
  if {[$group getRegion] ne "NULL"} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "region_release: [join $released {, }] released"
