set block [ord::get_db_block]
set db [ord::get_db]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

# Scan ports of this level's own chains: those that reach no hardened block.
proc scan_port_bits {block prefix} {
    set bits {}
    foreach bterm [$block getBTerms] {
        if {![regexp "^${prefix}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
            continue
        }
        set net [$bterm getNet]
        set to_block 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    set to_block 1
                }
            }
        }
        if {!$to_block} {
            lappend bits [list $index $bterm]
        }
    }
    return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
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
# chains of equal length, one for each scan port pair of this level.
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
            set driver [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_end]
    [$latch findITerm D] connect $previous_net
    [$latch findITerm CLK] connect $previous_clock
    [$latch findITerm Q] connect $out_net
    set pin_box [[lindex [$out_bterm getBPins] 0] getBBox]
    $latch setLocation [expr {[$pin_box xMin] - [ord::microns_to_dbu 2.0]}] [$pin_box yMin]
    $latch setPlacementStatus PLACED
    incr lockups

    puts $report "$chain\t$length\t$lockups\t[[lindex $members 0] getName]\t[[lindex $members end] getName]"
}
close $report
global_connect
puts "scan stitch: $flop_count flops in $chain_count chains"
