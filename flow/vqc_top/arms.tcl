source [file join [file dirname [info script]] arm_units.tcl]

# REGIONS
# Each unit's cells are held inside its arm's rows during global placement, as the cut count
# assumes. The placer closes a region's rows to every cell outside its group, so the groups hold
# all the units' cells, the ports go unbuffered, and the regions are taken off again once the
# cells have their places, before repair and the clock tree add buffers.
set block [ord::get_db_block]
set areas [arm_boxes $block]
set groups {}
foreach arm [dict keys $areas] {
    set region [odb::dbRegion_create $block ${arm}_arm]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[dict get $areas $arm]
    dict set groups $arm [odb::dbGroup_create $region ${arm}_units]
}
set members [dict create]
foreach inst [$block getInsts] {
    set arm [arm_of [$inst getName]]
    if {$arm ne "" && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        [dict get $groups $arm] addInst $inst
        dict incr members $arm
    }
}
puts "arm regions: $members"
