source [file join [file dirname [info script]] .. clock_tree_setup.tcl]
set block [ord::get_db_block]
set slice [[$block findInst u_slice0] getMaster]
set centre_x [expr {[ord::dbu_to_microns [$slice getWidth]] + $::env(ARM) / 2}]
set centre_y [expr {[ord::dbu_to_microns [$slice getHeight]] + $::env(ARM) / 2}]

proc pin_centre {iterm_or_bterm} {
    set box [$iterm_or_bterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A buffer of the given cell and name at a place, after the driver of a net (-net) or ahead of
# some pins (-load_pins), with its output net under the given name. Behind a cell's output the
# tool may keep the old net on the loads' side, so the input net gets the old name back.
proc clock_buffer {cell name net_name location args} {
    set block [ord::get_db_block]
    set buffer [insert_buffer -buffer_cell $cell -location $location -buffer_name $name -net_name $net_name {*}$args]
    set inst [$block findInst [get_full_name $buffer]]
    $inst rename $name
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    $output rename ${net_name}_new
    if {[dict exists $args -net] && [$input getName] ne [dict get $args -net]} {
        $input rename [dict get $args -net]
    }
    $output rename $net_name
    return $inst
}

# AXI CLOCK GATE
# The gate stands in the south arm, level with the middle of the AXI registers that it clocks.
set gate [$block findInst $::env(AXI_CLOCK_GATE)]
set gated_net [[$gate findITerm GCLK] getNet]
set sink_y {}
foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sink_y [lindex [[$iterm getInst] getLocation] 1]
    }
}
set gate_y [expr {min([tcl::mathop::+ {*}$sink_y] / [llength $sink_y], \
    [ord::microns_to_dbu [expr {$centre_y - $::env(ARM)}]])}]
$gate setLocation [ord::microns_to_dbu [expr {$centre_x - 1.0}]] [expr {int($gate_y)}]
$gate setPlacementStatus PLACED
puts "top clock tree: AXI clock gate at [format %.1f [ord::dbu_to_microns $gate_y]] um for [llength $sink_y] sinks"

# TRUNK
# clk enters at the south edge on the arm's centre line. One buffer halfway up the south arm
# and one at the centre of the cross carry it to the branch point.
set port [$block findBTerm clk]
lassign [pin_centre $port] port_x port_y
clock_buffer $::env(CLOCK_TRUNK_CELL) clock_trunk_buffer clock_trunk [list $port_x [expr {$centre_y / 2}]] -net clk
clock_buffer $::env(CLOCK_TRUNK_CELL) clock_centre_buffer clock_centre [list $centre_x $centre_y] -net clock_trunk

# SLICE BRANCHES
# Each slice's clock pin lies at a corner of the centre square, so four buffers of one cell
# beside the centre buffer give four branches of one length and load.
set branch_offset 1.0
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [$slice getName]} {
        lappend slices [$inst getName]
    }
}
foreach inst [lsort $slices] {
    set iterm ""
    foreach candidate [[$block findInst $inst] getITerms] {
        if {[$candidate getNet] ne "NULL" && [[$candidate getNet] getName] eq "clock_centre"} {
            set iterm $candidate
        }
    }
    if {$iterm eq ""} {
        error "top clock tree: $inst has no pin on the clock"
    }
    lassign [pin_centre $iterm] pin_x pin_y
    set x [expr {$centre_x + ($pin_x > $centre_x ? $branch_offset : -$branch_offset)}]
    set y [expr {$centre_y + ($pin_y > $centre_y ? $branch_offset : -$branch_offset)}]
    clock_buffer $::env(CLOCK_BRANCH_CELL) clock_branch_$inst clock_$inst [list $x $y] \
        -load_pins [get_pins $inst/[[$iterm getMTerm] getName]]
}

# AXI BRANCH
# The AXI clock gate has a branch of its own from the branch point, so that its registers can be
# delayed to meet the core registers after the gate's own delay.
clock_buffer $::env(CLOCK_BRANCH_CELL) clock_axi_root clock_axi \
    [list $centre_x [expr {$centre_y - 2 * $branch_offset}]] -load_pins [get_pins $::env(AXI_CLOCK_GATE)/CLK]

# REGISTER SUBTREE
# Everything else on the branch point, the registers and latches, hangs on one root buffer,
# where the subtree is later delayed to the slices' own insertion delay.
set register_pins {}
foreach iterm [[$block findNet clock_centre] getITerms] {
    if {[$iterm isInputSignal] && ![string match clock_branch_* [[$iterm getInst] getName]] \
            && [[$iterm getInst] getName] ne "clock_axi_root"} {
        lappend register_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}
clock_buffer $::env(CLOCK_TRUNK_CELL) clock_registers_root clock_registers \
    [list $centre_x [expr {$centre_y - $branch_offset}]] -load_pins $register_pins
puts "top clock tree: [llength $register_pins] sinks on the register subtree"

# TRUNK WIRES
# The trunk and the branches route at double width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net {clk clock_trunk clock_centre clock_axi clock_u_slice0 clock_u_slice1 clock_u_slice2 clock_u_slice3} {
    assign_ndr -ndr clock_trunk -net $net
}

# TREES
# The tree builder works only below the register root, the AXI gate's output and tck, so the
# trunk and branches stay as built here. Skew is bounded as in the slice.
set ::env(CTS_ARGS) [list -clk_nets [list clock_registers [$gated_net getName] tck] -max_skew 30]
