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
# so its cells stay below the band. So do the writeback buffer's wrapper cells, which drive its
# write pins at that end: left to the arm's region, 44 of them went above the band in one
# placement, and 363 nets then crossed the band's lower edge against 273 tracks. The return
# buffer's wrapper stays above the band, beside its write pins and the port room, for the same
# reason.
set region [odb::dbRegion_create $block north_front]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $north_west $north_south $north_east [lindex $band 1]
dict set groups front [odb::dbGroup_create $region north_front_units]
set region [odb::dbRegion_create $block north_port]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $north_west [lindex $band 3] $north_east $north_top
dict set groups port [odb::dbGroup_create $region north_port_units]

# The record memory port's own registers stand at the port end too: the flops that drive an rm_*
# output, directly or through one inverter, that inverter, and the flops that capture an rm_*
# input. Left to the arm's region, the read port's 17 address and 7 tag registers went to the
# centre end in one placement, and 302 nets crossed the band's lower edge.
set port_cells [dict create]
foreach bterm [$block getBTerms] {
    if {![string match rm_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[[$inst getMaster] isSequential]} {
            dict set port_cells [$inst getName] 1
        } elseif {[$iterm isOutputSignal] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
            dict set port_cells [$inst getName] 1
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                    continue
                }
                foreach driver [[$input getNet] getITerms] {
                    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isSequential]} {
                        dict set port_cells [[$driver getInst] getName] 1
                    }
                }
            }
        }
    }
}

set members [dict create]
foreach inst [$block getInsts] {
    set arm [arm_of [$inst getName]]
    if {[string match u_buffer_bist.* [$inst getName]]} {
        set arm band
    }
    if {[string match u_record_north.* [$inst getName]] || [string match u_recport.u_writeback_buffer.* [$inst getName]]} {
        set arm front
    }
    if {[string match u_recport.u_return_buffer.* [$inst getName]] || [dict exists $port_cells [$inst getName]]} {
        set arm port
    }
    if {$arm ne "" && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        [dict get $groups $arm] addInst $inst
        dict incr members $arm
    }
}
puts "arm regions: $members, band [lmap value $band {ord::dbu_to_microns $value}] um"
