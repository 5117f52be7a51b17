set block [ord::get_db_block]

# LEAF BUFFERS
# Every tree cell that drives register clock pins, with its place and the registers' clocks.
set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                dict set leaves [[$other getInst] getName] [list [[$other getInst] getLocation] $clocks]
                break
            }
        }
    }
}
if {![dict size $leaves]} {
    error "clock tree repair: no leaf buffer drives a register"
}

# A cell at the free row site nearest to a point, held there so that legalizing moves its
# neighbours instead: used where full rows beside a macro would push its clock buffer far off.
proc hold_at_nearest_site {inst x y} {
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set fixed {}
    foreach other [$block getInsts] {
        if {[$other getPlacementStatus] in {FIRM LOCKED COVER FIXED} && ![[$other getMaster] isBlock]} {
            set box [$other getBBox]
            lappend fixed [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    set rows {}
    foreach row [$block getRows] {
        lappend rows [list [expr {abs([[$row getBBox] yMin] - $y)}] $row]
    }
    set best ""
    foreach entry [lsort -integer -index 0 $rows] {
        lassign $entry row_distance row
        if {$best ne "" && $row_distance >= [lindex $best 0]} {
            break
        }
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set row_y [$box yMin]
        foreach offset {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
            set site_x [expr {[$box xMin] + (($x - [$box xMin]) / $site + $offset) * $site}]
            if {$site_x < [$box xMin] || $site_x + $width > [$box xMax]} {
                continue
            }
            set taken 0
            foreach other $fixed {
                lassign $other x_min x_max y_min y_max
                if {$x_min < $site_x + $width && $x_max > $site_x && $y_min < $row_y + $height && $y_max > $row_y} {
                    set taken 1
                    break
                }
            }
            if {!$taken} {
                set distance [expr {abs($site_x - $x) + $row_distance}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $site_x $row_y [$row getOrient]]
                }
                break
            }
        }
    }
    lassign $best distance site_x row_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus FIRM
}

# MACRO CLOCK PINS
# A macro clock pin loads as much as forty registers, so each macro gets a buffer of its own,
# a copy of the nearest leaf buffer of its own clock on that leaf's input net. The macro is then
# clocked as the registers around its pins are. Where the rows beside the pins are full and the
# buffer lands far off, CLOCK_MACRO_CELL names a stronger cell for it.
set macro_pins {}
set macro_clocks {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name clocks
    dict lappend macro_pins $inst_name $pin_name
    dict set macro_clocks $inst_name $clocks
}
dict for {inst_name pin_names} $macro_pins {
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm [lindex $pin_names 0]]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set nearest_distance 0
    dict for {name leaf} $leaves {
        lassign $leaf location clocks
        if {$clocks ne [dict get $macro_clocks $inst_name]} {
            continue
        }
        lassign $location leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $name
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "clock tree repair: no leaf buffer on [dict get $macro_clocks $inst_name] for $inst_name"
    }
    set leaf [$block findInst $nearest]
    set input_net ""
    foreach leaf_iterm [$leaf getITerms] {
        if {[$leaf_iterm isInputSignal] && [$leaf_iterm getNet] ne "NULL"} {
            set input_net [$leaf_iterm getNet]
        }
    }
    # A macro named in CLOCK_EARLY_MACROS takes its clock CLOCK_EARLY_LEVELS tree levels up (one
    # unless set), from the input of the buffer that drives that leaf or of its parents, so that
    # it is clocked ahead of the registers around it: its write pins then need less hold padding
    # from data launched at the mean arrival.
    if {[info exists ::env(CLOCK_EARLY_MACROS)] && $inst_name in $::env(CLOCK_EARLY_MACROS)} {
        set levels 1
        if {[info exists ::env(CLOCK_EARLY_LEVELS)]} {
            set levels $::env(CLOCK_EARLY_LEVELS)
        }
        for {set level 0} {$level < $levels} {incr level} {
            set parent [[$input_net getFirstOutput] getInst]
            foreach parent_iterm [$parent getITerms] {
                if {[$parent_iterm isInputSignal] && [$parent_iterm getNet] ne "NULL"} {
                    set input_net [$parent_iterm getNet]
                }
            }
            set nearest "the input of [$parent getName]"
        }
    }
    set master [$leaf getMaster]
    if {[info exists ::env(CLOCK_MACRO_CELL)]} {
        set master [[ord::get_db] findMaster $::env(CLOCK_MACRO_CELL)]
    }
    set buffer_name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]} $inst_name _]"
    set buffer [odb::dbInst_create $block $master $buffer_name]
    set net [odb::dbNet_create $block "${buffer_name}_clk"]
    $net setSigType CLOCK
    foreach buffer_iterm [$buffer getITerms] {
        if {[$buffer_iterm isInputSignal]} {
            $buffer_iterm connect $input_net
        } elseif {[$buffer_iterm isOutputSignal]} {
            $buffer_iterm connect $net
        }
    }
    foreach pin_name $pin_names {
        [$inst findITerm $pin_name] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {[info exists ::env(CLOCK_MACRO_ROW_SITE)]} {
        hold_at_nearest_site $buffer $x $y
    }
    puts "clock tree repair: $inst_name ([join $pin_names {, }]) on $buffer_name, fed like $nearest, [format %.1f [ord::dbu_to_microns $nearest_distance]] um away"
}
global_connect

# CONSTRAINTS WITH THE TREE
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
