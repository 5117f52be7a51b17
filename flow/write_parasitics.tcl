foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The kit has one set of extraction rules, so each corner's file differs only by its session.
# EXTRACT_ARGS, where set, adds options, such as keeping a layout that still has faults.
set extract_args {}
if {[info exists ::env(EXTRACT_ARGS)]} {
    set extract_args $::env(EXTRACT_ARGS)
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$extract_args
file mkdir $::env(OUT)
write_spef $::env(OUT)/$::env(DESIGN)_$::env(CORNER).spef
read_spef $::env(OUT)/$::env(DESIGN)_$::env(CORNER).spef

# TIMING
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
set report [open $::env(OUT)/timing_$::env(CORNER).txt w]
puts $report [format "%s setup_worst_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f hold_tns_ps %.1f" \
    $::env(CORNER) $setup $tns $hold $hold_tns]
close $report
report_checks -path_delay max -group_path_count 20 -format end > $::env(OUT)/setup_ends_$::env(CORNER).txt
report_checks -path_delay min -group_path_count 20 -format end > $::env(OUT)/hold_ends_$::env(CORNER).txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT)/electrical_$::env(CORNER).txt
