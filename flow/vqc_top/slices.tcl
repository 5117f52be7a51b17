# SLICE POSITIONS
# The slice's pins lie on its own tracks, whose pattern is the top's, so each copy moves by less
# than a pitch from its corner to where its pins meet the top's tracks: M6 for the east edge, M5
# for the south edge. A mirrored copy needs its length less twice the offset to be a whole number
# of pitches. Flush with the die edges, the copies' pins fell between the tracks and the router
# found no access point for 1,453 of them. The pin map and the macro placement both read the
# positions from here, so the ports stay within the arms that the slices leave.
proc track_pattern {layer axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

proc onto_tracks {position length mirrored pattern direction} {
    lassign $pattern origin step
    set residue [expr {$mirrored ? 2 * $origin - $length : 0}]
    set offset [expr {($position - $residue) % $step}]
    if {$offset == 0} {
        return $position
    }
    return [expr {$direction eq "down" ? $position - $offset : $position + $step - $offset}]
}

# The east copies' x and the north and south copies' y, in microns.
proc slice_positions {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set master [[$block findInst u_slice0] getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set east_x [onto_tracks [expr {[$die xMax] - $width}] $width 1 [track_pattern M5 x] down]
    set north_y [onto_tracks [expr {[$die yMax] - $height}] $height 0 [track_pattern M6 y] down]
    set south_y [onto_tracks [$die yMin] $height 1 [track_pattern M6 y] up]
    return [dict create east_x [ord::dbu_to_microns $east_x] north_y [ord::dbu_to_microns $north_y] \
        south_y [ord::dbu_to_microns $south_y]]
}
