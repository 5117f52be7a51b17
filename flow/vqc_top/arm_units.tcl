# Top units by arm, as instance name prefixes; the longest prefix that matches names the arm.
set ::arm_units {
    west {u_ingress}
    east {u_egress}
    north {u_recport.u_return_buffer u_recport.u_writeback_buffer u_buffer_bist u_recport u_record_north}
    south {u_record_south u_tap u_mbist_ctrl u_core_reset_sync u_cfg_reset_sync u_axi_clock_gate u_cfg}
}

# The top's own chains walk the arms one after another in this order and are cut into equal
# lengths, so only a chain that spans two arms crosses a centre cut. The north and south arms
# stand at the ends of the walk, since their cuts are the fuller ones.
set ::scan_arm_order {south west east north}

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

# Each arm's rectangle in database units, between the slices and the die's edges.
proc arm_boxes {block} {
    set die [$block getDieArea]
    set west [[[$block findInst u_slice0] getBBox] xMax]
    set east [[[$block findInst u_slice1] getBBox] xMin]
    set south [[[$block findInst u_slice2] getBBox] yMax]
    set north [[[$block findInst u_slice0] getBBox] yMin]
    return [dict create \
        west [list [$die xMin] $south $west $north] \
        east [list $east $south [$die xMax] $north] \
        north [list $west $north $east [$die yMax]] \
        south [list $west [$die yMin] $east $south]]
}
