# Top units by arm, as instance name prefixes; the longest prefix that matches names the arm.
set ::arm_units {
    west {u_ingress}
    east {u_egress}
    north {u_recport.u_return_buffer u_recport.u_writeback_buffer u_buffer_bist u_recport u_record_north}
    south {u_record_south u_tap u_mbist_ctrl u_core_reset_sync u_cfg_reset_sync u_axi_clock_gate u_cfg}
}

proc arm_of {name} {
    set best ""
    set found ""
    foreach {arm prefixes} $::arm_units {
        foreach prefix $prefixes {
            if {($name eq $prefix || [string match "$prefix.*" $name]) && [string length $prefix] > [string length $best]} {
                set best $prefix
                set found $arm
            }
        }
    }
    return $found
}

# REGIONS
# Each unit's registers are held inside its arm's rows during placement, and the logic between
# them follows its connections, as the cut count assumes. The regions are inclusive: other cells,
# and the clock and repair buffers that come later, may stand anywhere in the spine.
set block [ord::get_db_block]
set boxes {}
foreach name {u_slice0 u_slice1 u_slice2} {
    dict set boxes $name [[$block findInst $name] getBBox]
}
set die [$block getDieArea]
set arm_west [[dict get $boxes u_slice0] xMax]
set arm_east [[dict get $boxes u_slice1] xMin]
set arm_south [[dict get $boxes u_slice2] yMax]
set arm_north [[dict get $boxes u_slice0] yMin]
set areas [dict create \
    west [list [$die xMin] $arm_south $arm_west $arm_north] \
    east [list $arm_east $arm_south [$die xMax] $arm_north] \
    north [list $arm_west $arm_north $arm_east [$die yMax]] \
    south [list $arm_west [$die yMin] $arm_east $arm_south]]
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
    if {$arm ne "" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        [dict get $groups $arm] addInst $inst
        dict incr members $arm
    }
}
puts "arm regions: $members"
