# Every port sits on the east edge on M6, which passes over the record buffers beside the
# north slices. Groups follow the order from the die-centre end (south in R0): the update
# lanes, responses and record interface are packed on every track so that they stay within
# the first 23 um from the centre, below the record buffers; the rest spread over the
# remaining edge, with scan at the outer end.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set track_offset 0.016
set track_pitch 0.064
set pin_length 0.4
set pin_width 0.032

set groups {
    dense {clk rst_n cfg_rst_n}
    dense {upd_*}
    dense {rsp_*}
    dense {rreq_* rret_* wb_valid wb_data* wb_ready wb_head_* wb_ack}
    spread {cbus_* ctl_flush sts_* bist_*}
    spread {scan_en scan_in* scan_out*}
}

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Dense groups take one track each; spread groups share what is left of the edge.
set dense_count 0
set spread_count 0
set placed {}
foreach {kind patterns} $groups {
    set names [ports_matching $patterns]
    lappend placed $kind $names
    if {$kind eq "dense"} {
        incr dense_count [llength $names]
    } else {
        incr spread_count [llength $names]
    }
}
set tracks [expr {int(($die_height - $track_offset) / $track_pitch)}]
set first_track 8
set spread_step [expr {max(1, ($tracks - $first_track - $dense_count - 2) / max(1, $spread_count))}]

set track $first_track
set x [expr {$die_width - $pin_length / 2}]
foreach {kind names} $placed {
    set step [expr {$kind eq "dense" ? 1 : $spread_step}]
    foreach name $names {
        set y [expr {$track_offset + $track * $track_pitch}]
        place_pin -pin_name $name -layer M6 -location [list $x $y] \
            -pin_size [list $pin_length $pin_width] -force_to_die_boundary
        incr track $step
    }
}
if {$track > $tracks} {
    error "the east edge holds $tracks M6 tracks, and the ports need $track"
}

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
