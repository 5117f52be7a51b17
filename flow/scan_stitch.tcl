set block [ord::get_db_block]
set db [ord::get_db]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

# A buffer or inverter that repair put on a port: one signal input, one output, no clock.
proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

# Whether a port's net reaches a hardened block, through repeaters in either direction.
proc reaches_block {net} {
    set frontier [list $net]
    set seen {}
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                return 1
            }
            if {[is_repeater $inst]} {
                foreach other [$inst getITerms] {
                    if {[$other getSigType] ni {POWER GROUND}} {
                        lappend frontier [$other getNet]
                    }
                }
            }
        }
    }
    return 0
}

# Scan ports of this level's own chains: those that reach no hardened block.
proc scan_port_bits {block prefix} {
    set bits {}
    foreach bterm [$block getBTerms] {
        if {![regexp "^${prefix}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
            continue
        }
        if {![reaches_block [$bterm getNet]]} {
            lappend bits [list $index $bterm]
        }
    }
    return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

# A tie that held a scan output low, with the repeaters after it, goes once the output has its
# latch.
proc remove_driver {iterm} {
    set inst [$iterm getInst]
    $iterm disconnect
    set inputs {}
    foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
            lappend inputs [$other getNet]
        }
    }
    if {[string match TIE* [[$inst getMaster] getName]] || [is_repeater $inst]} {
        odb::dbInst_destroy $inst
        foreach net $inputs {
            if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
                set driver [lindex [$net getITerms] 0]
                if {[$driver isOutputSignal]} {
                    remove_driver $driver
                }
            }
        }
    }
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_net {inst} {
    return [[$inst findITerm CLK] getNet]
}

proc new_net {block name} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "scan stitch: net $name exists already"
    }
    return $net
}

set scan_in [scan_port_bits $block scan_in]
set scan_out [scan_port_bits $block scan_out]
set chain_count [llength $scan_in]
if {$chain_count == 0 || $chain_count != [llength $scan_out]} {
    error "scan stitch: $chain_count scan inputs against [llength $scan_out] scan outputs"
}

# ORDER
# Flops are walked in horizontal strips of alternating direction, and the walk is cut into
# chains of equal length, one for each scan port pair of this level. A level whose chains must
# keep to parts of its die gives its own walk, a proc scan_walk in SCAN_WALK_TCL.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "scan stitch: $flop_count scan flops for $chain_count chains"
}
set die [$block getDieArea]
if {[info exists ::env(SCAN_WALK_TCL)]} {
    source $::env(SCAN_WALK_TCL)
    set ordered [scan_walk $block $flops]
} else {
    set strip_height [expr {max(1, [$die dy] / (2 * $chain_count))}]
    set keyed {}
    foreach inst $flops {
        lassign [inst_center $inst] x y
        set strip [expr {($y - [$die yMin]) / $strip_height}]
        set along [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $strip $along [$inst getName] $inst]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
    set ordered [lmap entry $keyed {lindex $entry 3}]
}

# CHAINS
# A lockup latch ends each chain at the edge and sits wherever a chain passes from one clock
# net to another.
# Lengths differ by one flop at most; a chain never ends on a synchronizer's first stage.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain\tflops\tlockups\tfirst\tlast"
set start 0
set latch_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    # Flops of one clock branch stay together in placement order, so that a chain that holds
    # core and AXI flops changes branch, and needs a lockup latch, once.
    set by_clock [dict create]
    foreach inst $members {
        dict lappend by_clock [[clock_net $inst] getId] $inst
    }
    set members [concat {*}[dict values $by_clock]]
    if {[string match *first_q* [[lindex $members end] getName]] && $length > 1} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set in_bterm [lindex $scan_in $chain]
    set previous_net [$in_bterm getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [new_net $block scan_chain_${chain}_in]
        $in_bterm connect $previous_net
    }
    set previous_clock ""
    set lockups 0
    foreach inst $members {
        set clock [clock_net $inst]
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$lockups]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect $previous_clock
            set previous_net [new_net $block scan_lockup_${chain}_${lockups}_q]
            [$latch findITerm Q] connect $previous_net
            lassign [inst_center $inst] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            incr lockups
        }
        [$inst findITerm SI] connect $previous_net
        set out [$inst findITerm QN]
        set previous_net [$out getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [new_net $block scan_chain_${chain}_[incr latch_count]]
            $out connect $previous_net
        }
        set previous_clock $clock
    }

    # The chain's end latch sits by its scan_out pin.
    set out_bterm [lindex $scan_out $chain]
    set out_net [$out_bterm getNet]
    if {$out_net eq "NULL"} {
        set out_net [new_net $block scan_chain_${chain}_out]
        $out_bterm connect $out_net
    }
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            remove_driver $iterm
        }
    }
    set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_end]
    [$latch findITerm D] connect $previous_net
    [$latch findITerm CLK] connect $previous_clock
    [$latch findITerm Q] connect $out_net
    set pin_box [[lindex [$out_bterm getBPins] 0] getBBox]
    $latch setLocation [expr {max([$die xMin], [$pin_box xMin] - [ord::microns_to_dbu 2.0])}] [$pin_box yMin]
    $latch setPlacementStatus PLACED
    incr lockups

    puts $report "$chain\t$length\t$lockups\t[[lindex $members 0] getName]\t[[lindex $members end] getName]"
}
close $report
global_connect
puts "scan stitch: $flop_count flops in $chain_count chains"
