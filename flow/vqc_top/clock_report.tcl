foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_view.tcl]
set block [ord::get_db_block]

# Smallest, mean and largest of a list of numbers.
proc spread {values} {
    return [list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] \
        [tcl::mathfunc::max {*}$values]]
}

# ARRIVALS
# Rising clock arrival at every register clock pin of the top on core_clk and axi_clk, and at
# the record buffers' clock pins. A slice's registers are reached between the clock pin's arrival plus the
# view's shortest and longest clock tree paths.
set groups {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set arrival [get_property $pin arrival_max_rise]
    if {$master eq "vqc_slice"} {
        set slew [get_property $pin slew_max_rise]
        set shortest [expr {$arrival + [view_tree_path $::env(SLICE_VIEW) clk min_clock_tree_path $slew]}]
        set longest [expr {$arrival + [view_tree_path $::env(SLICE_VIEW) clk max_clock_tree_path $slew]}]
        dict lappend groups "slice pins" $arrival
        dict lappend groups "slice registers" $shortest $longest
        puts [format "%s/clk pin %.1f ps, slew %.1f ps, registers %.1f to %.1f ps" \
            [get_full_name $cell] $arrival $slew $shortest $longest]
        continue
    }
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
        dict lappend groups "record buffers" $arrival
        continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clocks in {core_clk axi_clk}} {
        dict lappend groups "top registers $clocks" $arrival
    }
}

# REPORT
# Skew across the levels is the spread of every core_clk register, the slices' included.
set report [open $::env(OUT) w]
puts $report "corner $::env(CORNER)"
dict for {group values} $groups {
    lassign [spread $values] least mean most
    puts $report [format "%-32s %5d  min %6.1f  mean %6.1f  max %6.1f  spread %6.1f ps" \
        $group [llength $values] $least $mean $most [expr {$most - $least}]]
}
set core [concat [dict get $groups "top registers core_clk"] [dict get $groups "slice registers"]]
lassign [spread $core] least mean most
puts $report [format "core_clk over both levels: min %.1f ps, max %.1f ps, skew %.1f ps" $least $most [expr {$most - $least}]]
lassign [spread [dict get $groups "top registers core_clk"]] top_least top_mean top_most
set slice_mean [expr {[tcl::mathop::+ {*}[dict get $groups "slice registers"]] / double([llength [dict get $groups "slice registers"]])}]
puts $report [format "top registers' mean minus slice registers' middle: %.1f ps" [expr {$top_mean - $slice_mean}]]
close $report
