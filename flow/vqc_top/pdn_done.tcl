# The V6 keep-out beside the slices' port edges served the grid alone; signals may use it.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] ne "NULL" && [[[$obstruction getBBox] getTechLayer] getName] eq "V6"} {
        odb::dbObstruction_destroy $obstruction
    }
}
puts "grid keep-out taken off: [llength [$block getObstructions]] obstructions left"
