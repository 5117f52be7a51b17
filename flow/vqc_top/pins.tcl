# Ports by side: update streams west and responses east, both inside the horizontal arm; the
# record memory port north and AXI, TAP, clock, resets and test south, centred on the
# north-south arm on M7 and clear of the M7 straps. Each slice's scan ports lie on the side
# nearer to it, the top's own chains south.
source [file join [file dirname [info script]] grid.tcl]
set block [ord::get_db_block]
set die [$block getDieArea]
set ::die_width [ord::dbu_to_microns [$die dx]]
set ::die_height [ord::dbu_to_microns [$die dy]]
set arm $::env(ARM)
set slice [[$block findInst u_slice0] getMaster]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
set ::pin_length 0.4
set ::tracks {M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032} M7 {0.016 0.064 0.032}}

proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

proc scan_bits {first count} {
    set names {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    return $names
}

proc m7_blocked {x} {
    set phase [expr {fmod($x - $::m7_strap_offset + 100 * $::m7_strap_pitch, $::m7_strap_pitch)}]
    set pair [expr {2 * $::m7_strap_width + $::m7_strap_spacing}]
    return [expr {$phase > $::m7_strap_pitch - 0.1 || $phase < $pair + 0.1}]
}

# Free track positions on the layers between lo and hi, in order.
proc free_tracks {layers lo hi} {
    set found {}
    foreach layer $layers {
        lassign [dict get $::tracks $layer] offset pitch width
        for {set k [expr {int(ceil(($lo - $offset) / $pitch))}]} {$offset + $k * $pitch <= $hi} {incr k} {
            set at [expr {$offset + $k * $pitch}]
            if {$layer eq "M7" && [m7_blocked $at]} {
                continue
            }
            lappend found [list $at $layer $width]
        }
    }
    return [lsort -real -index 0 $found]
}

# Ports spread evenly over the free tracks of a stretch of one edge.
proc place_along {names edge layers lo hi} {
    set free [free_tracks $layers $lo $hi]
    set count [llength $names]
    if {$count == 0} {
        return
    }
    if {[llength $free] < $count} {
        error "$edge edge from $lo to $hi has [llength $free] free tracks for $count ports"
    }
    set step [expr {double([llength $free]) / $count}]
    set index 0
    foreach name $names {
        lassign [lindex $free [expr {int($index * $step)}]] at layer width
        switch $edge {
            west  { set location [list [expr {$::pin_length / 2}] $at]; set size [list $::pin_length $width] }
            east  { set location [list [expr {$::die_width - $::pin_length / 2}] $at]; set size [list $::pin_length $width] }
            south { set location [list $at [expr {$::pin_length / 2}]]; set size [list $width $::pin_length] }
            north { set location [list $at [expr {$::die_height - $::pin_length / 2}]]; set size [list $width $::pin_length] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Ports on M7 with a pitch of two tracks, from the arm's centre outward on both sides.
proc place_centred {left right edge centre} {
    set span 0.128
    set left_end [expr {$centre - 0.1}]
    place_along $left $edge M7 [expr {$left_end - [llength $left] * $span * 1.15}] $left_end
    set right_start [expr {$centre + 0.1}]
    place_along $right $edge M7 $right_start [expr {$right_start + [llength $right] * $span * 1.15}]
}

set slice_chains [llength [lsearch -all [lmap mterm [$slice getMTerms] {$mterm getName}] scan_in*]]
set scan_width [llength [ports_matching {scan_in*}]]
set top_chains [expr {$scan_width - 4 * $slice_chains}]
set band_low [expr {$slice_height + 0.2}]
set band_high [expr {$slice_height + $arm - 0.2}]
set centre [expr {$slice_width + $arm / 2}]

# WEST AND EAST
place_along [ports_matching {enq_* crd_*}] west {M4 M6} $band_low $band_high
place_along [ports_matching {rsp_*}] east {M4 M6} $band_low $band_high

# NORTH
set record [ports_matching {rm_*}]
set half [expr {[llength $record] / 2}]
place_centred [concat [scan_bits 0 $slice_chains] [lrange $record 0 [expr {$half - 1}]]] \
    [concat [lrange $record $half end] [scan_bits $slice_chains $slice_chains]] north $centre

# SOUTH
# clk takes the free M7 track nearest the arm's centre line, and the other south ports spread
# out from it on both sides.
set clock_x ""
foreach track [free_tracks M7 [expr {$centre - 3}] [expr {$centre + 3}]] {
    set at [lindex $track 0]
    if {$clock_x eq "" || abs($at - $centre) < abs($clock_x - $centre)} {
        set clock_x $at
    }
}
place_pin -pin_name clk -layer M7 -location [list $clock_x 0.2] -pin_size {0.032 0.4} -force_to_die_boundary
set axi [ports_matching {cfg_aw* cfg_w* cfg_b* cfg_ar* cfg_rvalid cfg_rready cfg_rdata* cfg_rresp*}]
place_centred [concat [scan_bits [expr {2 * $slice_chains}] $slice_chains] $axi [ports_matching {rst_n cfg_rst_n cfg_clk_en}]] \
    [concat [ports_matching {test_mode scan_en tck trst_n tms tdi tdo}] [scan_bits [expr {4 * $slice_chains}] $top_chains] \
        [scan_bits [expr {3 * $slice_chains}] $slice_chains]] south $clock_x

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] is on no side"
    }
}
