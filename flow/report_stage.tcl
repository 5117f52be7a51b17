file mkdir $::env(OUT)

define_corners slow fast
foreach lib $::env(LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# Placement estimates take the clock wires on the layer that the tree was sized for.
switch $::env(PARASITICS) {
    placement {
        if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
            set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
        }
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    default {
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(PARASITICS)
        }
    }
}

# CONSTRAINTS
# Read behind the tree, so that port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# TIMING
set report [open $::env(OUT)/timing.txt w]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set hold_tns [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]
    puts $report [format "%s setup_worst_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f hold_tns_ps %.1f" \
        $corner $setup $tns $hold $hold_tns]
}
close $report
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $::env(OUT)/setup_ends.txt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $::env(OUT)/setup_path.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $::env(OUT)/hold_ends.txt
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 > $::env(OUT)/hold_path.txt
report_clock_skew > $::env(OUT)/clock_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT)/electrical.txt
