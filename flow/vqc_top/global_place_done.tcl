source [file join $::env(PROJECT_ROOT) flow scan_stitch.tcl]

# The arms' regions served global placement alone; repair and the clock tree place their
# buffers wherever their nets need them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
puts "arm regions taken off"
