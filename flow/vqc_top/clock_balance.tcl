set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_view.tcl]
set ::slice_view $::env(SLICE_VIEWS)/vqc_slice_slow.lib

# Mean of a list of numbers.
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean rising arrival at the clock pins of the top's own registers on a clock.
proc register_arrival {clock} {
    set block [ord::get_db_block]
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock $clock] -filter "is_clock==1"] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {![[$inst getMaster] isBlock]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return [mean $arrivals]
}

# Mean rising arrival at the slices' registers: each clock pin's arrival plus the middle of its
# view's shortest and longest clock tree paths.
proc slice_arrival {} {
    set arrivals {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == vqc_slice" *] -filter "is_clock==1"] {
        set slew [get_property $pin slew_max_rise]
        set inside [expr {([view_tree_path $::slice_view clk min_clock_tree_path $slew] \
            + [view_tree_path $::slice_view clk max_clock_tree_path $slew]) / 2}]
        lappend arrivals [expr {[get_property $pin arrival_max_rise] + $inside}]
    }
    return [mean $arrivals]
}

# One delay buffer ahead of each of the given buffers of the tree, beside it and driving its input
# alone, so that each step adds the same small delay. clock_buffer comes from the tree hook,
# which ran earlier in this session.
proc delay_ahead {buffers tag} {
    set block [ord::get_db_block]
    foreach name $buffers {
        set location [lmap value [[$block findInst $name] getLocation] {ord::dbu_to_microns $value}]
        clock_buffer $::env(CLOCK_DELAY_CELL) ${name}_delay_$tag ${name}_delayed_$tag $location \
            -load_pins [get_pins $name/A]
    }
    estimate_parasitics -placement
}

# SLICES AND REGISTERS
# The register subtree's root is delayed until the top's registers meet the slices' registers at
# the slow corner. If the subtree arrives later instead, the four slice branches are delayed alike.
# Steps go one way only, and stop before one that would leave a larger gap than it closes.
set tolerance $::env(CLOCK_BALANCE_PS)
set branches {clock_branch_u_slice0 clock_branch_u_slice1 clock_branch_u_slice2 clock_branch_u_slice3}
set top [register_arrival core_clk]
set slices [slice_arrival]
set first [expr {$slices - $top}]
set step_size 0.0
for {set step 0} {$step < 40} {incr step} {
    set gap [expr {$slices - $top}]
    puts [format "top clock balance: step %d, top registers at %.1f ps, slice registers at %.1f ps" $step $top $slices]
    if {abs($gap) <= $tolerance || $gap * $first < 0 || abs($gap) < $step_size / 2} {
        break
    }
    if {$first > 0} {
        delay_ahead clock_registers_root $step
    } else {
        delay_ahead $branches $step
    }
    set before $gap
    set top [register_arrival core_clk]
    set slices [slice_arrival]
    set step_size [expr {abs($before - ($slices - $top))}]
}

# AXI BRANCH
# The AXI registers are delayed ahead of their gate's branch buffer until they meet the core
# registers, in the same way.
set core [register_arrival core_clk]
set axi [register_arrival axi_clk]
set step_size 0.0
for {set step 0} {$step < 40} {incr step} {
    set gap [expr {$core - $axi}]
    puts [format "top clock balance: step %d, core registers at %.1f ps, AXI registers at %.1f ps" $step $core $axi]
    if {$gap <= $tolerance || $gap < $step_size / 2} {
        break
    }
    delay_ahead clock_axi_root axi_$step
    set axi [register_arrival axi_clk]
    set core [register_arrival core_clk]
    set step_size [expr {abs($gap - ($core - $axi))}]
}

source [file join [file dirname [info script]] .. clock_tree_repair.tcl]
