source [file join [file dirname [info script]] arm_units.tcl]

proc scan_arm {inst} {
    set arm [arm_of [$inst getName]]
    if {$arm eq ""} {
        error "scan plan: [$inst getName] belongs to no arm of the unit table"
    }
    return $arm
}

# Flops that the scan swap turns into scan flops: plain flops off the TAP clock and off
# SCAN_EXCLUDE. The pin map counts them before the swap.
proc scan_candidates {block} {
    set excluded {}
    if {[llength [get_clocks -quiet tck]]} {
        foreach cell [all_registers -clock [get_clocks tck] -cells] {
            dict set excluded [string map {\\ ""} [get_full_name $cell]] 1
        }
    }
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]] || [dict exists $excluded [string map {\\ ""} $name]]} {
            continue
        }
        set skip 0
        foreach pattern $::env(SCAN_EXCLUDE) {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {!$skip} {
            lappend found $inst
        }
    }
    return $found
}

# WALK
# Arms in the order of the table. Inside an arm the flops on the AXI branch come first, so the
# one chain that holds them changes branch once and inside that arm. Then two strips along the
# arm, out from the centre on one side of its middle line and back on the other, so that the
# walk leaves each arm where it entered, beside the centre.
proc scan_walk {block flops} {
    set boxes [arm_boxes $block]
    set keyed {}
    foreach inst $flops {
        set arm [scan_arm $inst]
        lassign [dict get $boxes $arm] x0 y0 x1 y1
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        switch $arm {
            south { set along [expr {$y1 - $y}]; set strip [expr {2 * $x >= $x0 + $x1}] }
            north { set along [expr {$y - $y0}]; set strip [expr {2 * $x < $x0 + $x1}] }
            west  { set along [expr {$x1 - $x}]; set strip [expr {2 * $y < $y0 + $y1}] }
            east  { set along [expr {$x - $x0}]; set strip [expr {2 * $y >= $y0 + $y1}] }
        }
        set gated [expr {[llength [[[$inst findITerm CLK] getNet] getBTerms]] == 0 ? 0 : 1}]
        lappend keyed [list [lsearch -exact $::scan_arm_order $arm] $gated $strip [expr {$strip ? -$along : $along}] [$inst getName] $inst]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 \
        [lsort -integer -index 3 [lsort -index 4 $keyed]]]]]
    return [lmap entry $keyed {lindex $entry 5}]
}

# The arms of each chain's first and last flop, for walks cut into equal lengths as the stitch
# cuts them, from the number of scan flops in each arm.
proc chain_arm_ends {counts chain_count} {
    set bounds {}
    set total 0
    foreach arm $::scan_arm_order {
        set count [expr {[dict exists $counts $arm] ? [dict get $counts $arm] : 0}]
        lappend bounds [list $arm $total [expr {$total + $count}]]
        incr total $count
    }
    set ends {}
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
        set pair {}
        foreach position [list $start [expr {$start + $length - 1}]] {
            foreach bound $bounds {
                lassign $bound arm low high
                if {$low <= $position && $position < $high} {
                    lappend pair $arm
                }
            }
        }
        lappend ends $pair
        incr start $length
    }
    return $ends
}
