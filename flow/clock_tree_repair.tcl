set block [ord::get_db_block]

# LEAF BUFFERS
# Every tree cell that drives register clock pins, with its place.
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
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                dict set leaves [[$other getInst] getName] [[$other getInst] getLocation]
                break
            }
        }
    }
}
if {![dict size $leaves]} {
    error "clock tree repair: no leaf buffer drives a register"
}

# MACRO CLOCK PINS
# A macro clock pin loads as much as forty registers, so each macro gets a buffer of its own,
# a copy of the nearest leaf buffer on that leaf's input net. The macro is then clocked as the
# registers around its pins are.
set macro_pins {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name
    dict lappend macro_pins $inst_name $pin_name
}
dict for {inst_name pin_names} $macro_pins {
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm [lindex $pin_names 0]]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set nearest_distance 0
    dict for {name location} $leaves {
        lassign $location leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $name
            set nearest_distance $distance
        }
    }
    set leaf [$block findInst $nearest]
    set input_net ""
    foreach leaf_iterm [$leaf getITerms] {
        if {[$leaf_iterm isInputSignal] && [$leaf_iterm getNet] ne "NULL"} {
            set input_net [$leaf_iterm getNet]
        }
    }
    set buffer_name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]} $inst_name _]"
    set buffer [odb::dbInst_create $block [$leaf getMaster] $buffer_name]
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
