set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# GROUPS
# Both edges start at the inner corner, south-east in R0, and run outward. On the south edge
# the responses come first: they go to the egress unit in the east arm, so a west copy's cross
# the centre and an east copy's enter the arm at its inner end. From the outer end they would
# run the length of an arm. The update lanes come from the west arm and pass the west copies'
# pins on their way to the centre in either order.
set south_groups {
    dense {rsp_*}
    dense {upd_*}
}

# On the east edge the record interface, the busiest group, lies next to the clock and resets,
# then configuration, status and BIST, which come from the south arm. The scan ports stand at
# the outer end, on every other track, beside the die edge that holds their pair's top ports:
# spread along the edge, the north pair's scan nets ran the length of the north arm beside the
# record buffers, where the top's global route had no track left.
set east_groups {
    dense {clk rst_n cfg_rst_n}
    dense {rreq_* rret_* wb_*}
    dense {cbus_* ctl_flush sts_* bist_*}
    outer {scan_en scan_in* scan_out*}
}

# Dense groups go by name. Outer groups go by bit index, so that a chain's input and output lie
# side by side.
proc ports_matching {kind patterns} {
    set keyed {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set index -1
                regexp {\[(\d+)\]$} $name -> index
                lappend keyed [list $index $name]
                break
            }
        }
    }
    set keyed [lsort -dictionary -index 1 $keyed]
    if {$kind eq "outer"} {
        set keyed [lsort -integer -index 0 $keyed]
    }
    return [lmap entry $keyed {lindex $entry 1}]
}

# Dense groups take one track each from the inner corner; an outer group takes every other track
# up to the outer end. Track n is counted along the edge from the inner corner, and the first
# eight stay free at each end.
proc place_edge {groups layer offset pitch width length corner_at_far_end} {
    set die [[ord::get_db_block] getDieArea]
    set die_width [ord::dbu_to_microns [$die dx]]
    set pin_depth 0.4
    set corner_tracks 8
    set tracks [expr {int(($length - $offset) / $pitch) + 1}]
    set placed {}
    foreach {kind patterns} $groups {
        lappend placed $kind [ports_matching $kind $patterns]
    }

    set track $corner_tracks
    foreach {kind names} $placed {
        set step 1
        if {$kind eq "outer"} {
            set step 2
            set outer_start [expr {$tracks - $corner_tracks - $step * [llength $names]}]
            if {$outer_start < $track} {
                error "the edge holds $tracks $layer tracks, too few for the ports"
            }
            set track $outer_start
        }
        foreach name $names {
            if {$track >= $tracks - $corner_tracks} {
                error "the edge holds $tracks $layer tracks, too few for the ports"
            }
            if {$corner_at_far_end} {
                set along [expr {$offset + ($tracks - 1 - $track) * $pitch}]
                set location [list $along [expr {$pin_depth / 2}]]
                set size [list $width $pin_depth]
            } else {
                set along [expr {$offset + $track * $pitch}]
                set location [list [expr {$die_width - $pin_depth / 2}] $along]
                set size [list $pin_depth $width]
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
                -force_to_die_boundary
            incr track $step
        }
    }
}

# SOUTH EDGE
place_edge $south_groups M5 0.012 0.048 0.024 $die_width 1

# EAST EDGE
place_edge $east_groups M6 0.016 0.064 0.032 $die_height 0

# Any port left out of the groups would be placed by chance.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] is in no pin group"
    }
}
