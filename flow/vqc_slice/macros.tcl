set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set m4_pitch 0.048

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# The router reaches a macro pin along M4 from outside the macro. Where an M5 track crosses a
# pin column it drops a via onto the pins instead, and the via's M4 enclosure breaks the spacing
# to the macro's own M4 supply rails (about 800 violations at the two macros so placed). Every
# pin column keeps 0.02 um from the nearest M5 track.
proc clear_of_m5 {columns} {
    foreach column $columns {
        set phase [expr {fmod($column - 0.012, 0.048)}]
        if {min($phase, 0.048 - $phase) < 0.0199} {
            return 0
        }
    }
    return 1
}

# Macro pins are on the left edge in R0 and MX, and MY and R180 turn them to the right. Two
# macros face each other across a channel that holds both pin rows, and the backs of
# neighbouring pairs touch; the tap step drops the channel's rows.
proc pin_columns {names x width channel} {
    set columns {}
    foreach {left right} $names {
        lappend columns [expr {$x + $width - 0.012}] [expr {$x + $width + $channel + 0.012}]
        set x [expr {$x + 2 * $width + $channel}]
    }
    return $columns
}

# The row moves east and its channels widen, by under 0.05 um each, until its pin columns clear
# the M5 tracks.
proc place_facing_pairs {names x y width channel orientations} {
    set found 0
    for {set shift 0} {$shift < 48 && !$found} {incr shift} {
        for {set widen 0} {$widen <= 60 && !$found} {incr widen} {
            set trial_x [expr {$x + $shift / 1000.0}]
            set trial_channel [expr {$channel + $widen / 1000.0}]
            set found [clear_of_m5 [pin_columns $names $trial_x $width $trial_channel]]
        }
    }
    if {!$found} {
        error "no place for macros [join $names] keeps their pins off the M5 tracks"
    }
    lassign $orientations left_orientation right_orientation
    foreach {left right} $names {
        set right_x [expr {$trial_x + $width + $trial_channel}]
        place_macro -macro_name $left -location [list [format %.3f $trial_x] [format %.3f $y]] \
            -orientation $left_orientation -exact
        place_macro -macro_name $right -location [list [format %.3f $right_x] [format %.3f $y]] \
            -orientation $right_orientation -exact
        set trial_x [expr {$trial_x + 2 * $width + $trial_channel}]
    }
}

# STATE MACROS
# Two facing pairs flush with the north edge at the west end, channels opening south into the
# update logic; the backs of the inner two touch. The macros stand upside down (R180 and MX),
# because their clock pins lie 2 um from one end: at the channel's closed north end they got
# 33 um of wire from the rows and a clock slew of 88 to 129 ps at typical.
set state_width 8.36
set state_channel 6.0
set state_names [macros_of fakeregfile_128x64]
set state_y [expr {$die_height - 33.6}]

# Upside down, the macros' pins lie on the M4 tracks only when the origin is half an M4 pitch
# past a whole number of pitches. Off them, the router finds no way into any pin.
set state_y [expr {floor(($state_y - $m4_pitch / 2) / $m4_pitch) * $m4_pitch + $m4_pitch / 2}]
place_facing_pairs $state_names 0.0 $state_y $state_width $state_channel {R180 MX}

# TAG MACROS
# A column against the west edge below the state macros, turned (MY) so that every pin row faces
# east into the rows of the compare logic. The column stays 8 um below the state macros' 1 um
# halo, so that the west channel's wires leave south through rows and not over the tags. The
# macros are 6 um tall, 125 M4 pitches, so with the top one's origin on a whole pitch every pin
# of the column lies on an M4 track.
set tag_width 14.63
set tag_height 6.0

# Abutted, a macro's lowest pin lies 0.048 um above its neighbour's M4 obstruction, and the wire
# into it broke the M4 spacing at each of the three joints. Two M4 pitches between the macros
# keep the column on the pin grid.
set tag_gap [expr {2 * $m4_pitch}]
set tag_names [macros_of fakeram7_64x28]
set tag_x 0.0
while {![clear_of_m5 [list [expr {$tag_x + $tag_width - 0.012}]]]} {
    set tag_x [expr {$tag_x + 0.001}]
}
set tag_y [expr {floor(($state_y - 1.0 - 8.0 - $tag_height) / $m4_pitch) * $m4_pitch}]
foreach name $tag_names {
    place_macro -macro_name $name -location [list [format %.3f $tag_x] [format %.3f $tag_y]] \
        -orientation MY -exact
    set tag_y [expr {$tag_y - $tag_height - $tag_gap}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
