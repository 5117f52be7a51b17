# ROUTE RESULT
# The router's violations by type and the wiring faults, for the run record.
set violations {}
set handle [open $::env(REPORTS_DIR)/5_route_drc.rpt]
while {[gets $handle line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> kind]} {
        dict incr violations $kind
    }
}
close $handle
set faults [check_wiring]
set routed [design_is_routed]
set report [open $::env(REPORTS_DIR)/5_route_result.txt w]
puts $report "router violations [tcl::mathop::+ 0 {*}[dict values $violations]]"
dict for {kind count} $violations {
    puts $report "  $kind $count"
}
puts $report "wiring faults $faults"
puts $report "every net routed $routed"
close $report
