source [file join [file dirname [info script]] arm_units.tcl]

# REGIONS
# Each unit's cells are held inside its arm's rows during global placement, as the cut count
# assumes. The placer closes a region's rows to every cell outside its group, so the groups hold
# all the units' cells, the ports go unbuffered, and the regions are taken off again once the
# cells have their places, before repair and the clock tree add buffers.
set block [ord::get_db_block]
set areas [arm_boxes $block]

# The buffers' BIST comparator reads the read data of both record buffers, whose pins face each
# other across the band between them, so its cells go to a region of their own there. The north
# arm's region keeps the rows below and above the band.
set buffer_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend buffer_boxes [$inst getBBox]
    }
}
set buffer_boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $buffer_boxes]
lassign [dict get $areas north] north_west north_south north_east north_top
set band [list $north_west [[lindex $buffer_boxes 0] yMax] $north_east [[lindex $buffer_boxes 1] yMin]]

set groups {}
foreach arm [dict keys $areas] {
    set region [odb::dbRegion_create $block ${arm}_arm]
    $region setRegionType INCLUSIVE
    if {$arm eq "north"} {
        odb::dbBox_create $region $north_west $north_south $north_east [lindex $band 1]
        odb::dbBox_create $region $north_west [lindex $band 3] $north_east $north_top
    } else {
        odb::dbBox_create $region {*}[dict get $areas $arm]
    }
    dict set groups $arm [odb::dbGroup_create $region ${arm}_units]
}
set region [odb::dbRegion_create $block bist_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$band
dict set groups band [odb::dbGroup_create $region bist_band_units]

# The north record front end talks to the north slices and the record core at the centre end,
# so its cells stay below the band.
set region [odb::dbRegion_create $block north_front]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $north_west $north_south $north_east [lindex $band 1]
dict set groups front [odb::dbGroup_create $region north_front_units]

set members [dict create]
foreach inst [$block getInsts] {
    set arm [arm_of [$inst getName]]
    if {[string match u_buffer_bist.* [$inst getName]]} {
        set arm band
    }
    if {[string match u_record_north.* [$inst getName]]} {
        set arm front
    }
    if {$arm ne "" && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        [dict get $groups $arm] addInst $inst
        dict incr members $arm
    }
}
puts "arm regions: $members, band [lmap value $band {ord::dbu_to_microns $value}] um"
