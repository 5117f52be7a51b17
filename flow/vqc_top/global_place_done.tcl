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

# PORT BUFFERS
# With the regions off, every port gets a buffer beside its pin. Sign-off counts a slice pin as
# logic, so the outputs that a slice drives straight to a port get one too.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
puts "port buffers inserted"
