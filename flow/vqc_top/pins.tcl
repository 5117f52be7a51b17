# Update streams enter on the west edge and responses leave on the east, both inside the
# east-west arm on M4 and M6. The record memory port is on the north edge and AXI, TAP, clock,
# resets and test on the south, all inside the north-south arm's span on M3, M5 and M7, where
# their logic stands. Each slice's scan ports lie on the edge nearer to it, on its own side of the
# arm, and each of the top's own chains has its ports on the edges of the arms that hold its ends.
source [file join [file dirname [info script]] grid.tcl]
source [file join [file dirname [info script]] scan_plan.tcl]
source [file join [file dirname [info script]] slices.tcl]
set block [ord::get_db_block]
set die [$block getDieArea]
set ::die_width [ord::dbu_to_microns [$die dx]]
set ::die_height [ord::dbu_to_microns [$die dy]]
set slice [[$block findInst u_slice0] getMaster]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
set ::pin_length 0.4
set ::tracks {
    M3 {0.009 0.036 0.018} M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024}
    M6 {0.016 0.064 0.032} M7 {0.016 0.064 0.032}
}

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

# The slice whose pin a port's net reaches, or "" for the top's own logic.
proc port_slice {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "vqc_slice"} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

proc scan_ports {owner} {
    set names {}
    foreach name [ports_matching {scan_in* scan_out*}] {
        if {[port_slice $name] eq $owner} {
            lappend names $name
        }
    }
    return $names
}

# STRAPS
# A pin must clear the straps of its own layer, and an M3 or M4 pin also the via stacks that
# join the rails to the M5 straps.
proc in_pattern {at offset pitch span} {
    set phase [expr {fmod($at - $offset + 100 * $pitch, $pitch)}]
    return [expr {$phase > $pitch - 0.1 || $phase < $span + 0.1}]
}

proc blocked {layer at} {
    switch $layer {
        M3 - M5 {
            return [in_pattern $at $::m5_strap_offset $::m5_strap_pitch [expr {2 * $::m5_strap_width + $::m5_strap_spacing}]]
        }
        M4 {
            set phase [expr {fmod($at, $::row_height)}]
            return [expr {$phase < 0.06 || $phase > $::row_height - 0.06}]
        }
        M6 {
            return [in_pattern $at $::m6_strap_offset $::m6_strap_pitch [expr {2 * $::m6_strap_width + $::m6_strap_spacing}]]
        }
        M7 {
            return [in_pattern $at $::m7_strap_offset $::m7_strap_pitch [expr {2 * $::m7_strap_width + $::m7_strap_spacing}]]
        }
    }
    return 0
}

# Free track positions on the layers between lo and hi, in order.
proc free_tracks {layers lo hi} {
    set found {}
    foreach layer $layers {
        lassign [dict get $::tracks $layer] offset pitch width
        for {set k [expr {int(ceil(($lo - $offset) / $pitch))}]} {$offset + $k * $pitch <= $hi} {incr k} {
            set at [expr {$offset + $k * $pitch}]
            if {![blocked $layer $at]} {
                lappend found [list $at $layer $width]
            }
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

# Groups side by side across a stretch, each given a share of it in proportion to its ports.
proc place_groups {groups edge layers lo hi} {
    set total 0
    foreach names $groups {
        incr total [llength $names]
    }
    set start $lo
    foreach names $groups {
        set end [expr {$start + ($hi - $lo) * [llength $names] / double($total)}]
        place_along $names $edge $layers $start $end
        set start $end
    }
}

# The arms' real spans, between the slices as the macro placement puts them on the tracks. The
# outline's nominal arm is up to 0.054 um wider on each side.
set positions [slice_positions]
set arm_west $slice_width
set arm_east [dict get $positions east_x]
set band_low [expr {[dict get $positions south_y] + $slice_height + 0.2}]
set band_high [expr {[dict get $positions north_y] - 0.2}]
set vertical {M3 M5 M7}

# TOP CHAINS
# The stitch walks the arms in turn and cuts the walk into equal chains, so the arm of each
# chain's first and last flop follows from the scan flops in each arm. A chain's scan_in goes to
# the die edge of its first flop's arm and its scan_out to that of its last.
set counts [dict create]
foreach inst [scan_candidates $block] {
    dict incr counts [scan_arm $inst]
}
set top_chains {}
foreach name [ports_matching {scan_in*}] {
    if {[port_slice $name] eq ""} {
        lappend top_chains [string range $name 8 end-1]
    }
}
set chain_ports [dict create west {} east {} north {} south {}]
foreach index $top_chains ends [chain_arm_ends $counts [llength $top_chains]] {
    lassign $ends first last
    dict lappend chain_ports $first "scan_in\[$index\]"
    dict lappend chain_ports $last "scan_out\[$index\]"
}
puts "top chains by arm: scan flops $counts, ports $chain_ports"

# WEST AND EAST
place_along [concat [ports_matching {enq_* crd_*}] [dict get $chain_ports west]] west {M4 M6} $band_low $band_high
place_along [concat [ports_matching {rsp_*}] [dict get $chain_ports east]] east {M4 M6} $band_low $band_high

# NORTH
# The north-west slice's scan ports on the arm's west side, the record port and after it the
# top's north chains in the middle, and the north-east slice's scan ports on the east side.
place_groups [list [scan_ports u_slice0] [concat [ports_matching {rm_*}] [dict get $chain_ports north]] [scan_ports u_slice1]] \
    north $vertical [expr {$arm_west + 0.1}] [expr {$arm_east - 0.1}]

# SOUTH
# clk takes the free M7 track nearest the arm's centre line. West of it the south-west slice's
# scan ports, the AXI port and the resets; east of it test, the TAP, the top's south chains and
# the south-east slice's scan ports.
set centre [expr {($arm_west + $arm_east) / 2}]
set clock_x ""
foreach track [free_tracks M7 [expr {$centre - 3}] [expr {$centre + 3}]] {
    set at [lindex $track 0]
    if {$clock_x eq "" || abs($at - $centre) < abs($clock_x - $centre)} {
        set clock_x $at
    }
}
place_pin -pin_name clk -layer M7 -location [list $clock_x 0.2] -pin_size {0.032 0.4} -force_to_die_boundary
set axi [ports_matching {cfg_aw* cfg_w* cfg_b* cfg_ar* cfg_rvalid cfg_rready cfg_rdata* cfg_rresp*}]
place_groups [list [scan_ports u_slice2] [concat $axi [ports_matching {rst_n cfg_rst_n cfg_clk_en}]]] \
    south $vertical [expr {$arm_west + 0.1}] [expr {$clock_x - 0.1}]
place_groups [list [concat [ports_matching {test_mode scan_en tck trst_n tms tdi tdo}] [dict get $chain_ports south]] [scan_ports u_slice3]] \
    south $vertical [expr {$clock_x + 0.1}] [expr {$arm_east - 0.1}]

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] is on no side"
    }
}
