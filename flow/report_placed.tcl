set platform $::env(PLATFORM_DIR)
file mkdir $::env(OUT)

define_corners slow fast
foreach lib $::env(LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# TIMING
set report [open $::env(OUT)/timing.txt w]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts $report "setup_wns_ps [format %.1f [expr {min(0, $setup) * 1e12}]]"
puts $report "setup_worst_slack_ps [format %.1f [expr {$setup * 1e12}]]"
puts $report "setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts $report "hold_worst_slack_ps [format %.1f [expr {$hold * 1e12}]]"
close $report
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $::env(OUT)/setup_ends.txt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $::env(OUT)/setup_path.txt
report_checks -path_delay min -corner fast -digits 1 > $::env(OUT)/hold_path.txt
check_setup -verbose > $::env(OUT)/check_setup.txt

# AREA
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set die [$block getDieArea]
set die_area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
set report [open $::env(OUT)/area.txt w]
puts $report "die_um2 [format %.1f $die_area]"
puts $report "cells $cells"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $die_area}]]"
close $report

write_def $::env(OUT)/$::env(DESIGN).def
