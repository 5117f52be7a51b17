proc env_value {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail_and_exit {item detail} {
    puts "FAIL $item: $detail"
    puts "FAIL flat timing: could not run"
    exit 1
}

set corner [env_value CORNER]
set mode [env_value MODE]
set sdc [env_value SDC]
set top_netlist [env_value TOP_NETLIST]
set slice_netlist [env_value SLICE_NETLIST]
set top_spef [env_value TOP_SPEF]
set slice_spef [env_value SLICE_SPEF]
set slices [env_value SLICES {u_slice0 u_slice1 u_slice2 u_slice3}]
set libs [env_value LIBS]
set no_parasitics [env_value NO_PARASITICS 0]

# INPUTS
# Parasitics may be left out only on request, for a trial on placed netlists.
set files [concat $libs [list $top_netlist $slice_netlist $sdc]]
if {!$no_parasitics} {
    lappend files $top_spef $slice_spef
}
foreach file $files {
    if {$file eq "" || ![file readable $file]} {
        fail_and_exit "inputs $mode $corner" "missing file '$file' (CORNER, MODE, SDC, LIBS, netlists, SPEF)"
    }
}
if {$corner eq "" || $mode eq ""} {
    fail_and_exit inputs "CORNER and MODE must be set"
}

# DESIGN
foreach lib $libs {
    read_liberty $lib
}
read_verilog $slice_netlist
read_verilog $top_netlist
if {[catch {link_design vqc_top} message]} {
    fail_and_exit "link $mode $corner" $message
}
set found [llength [get_cells -quiet $slices]]
if {$found != [llength $slices]} {
    fail_and_exit "link $mode $corner" "$found of [llength $slices] slice instances found"
}

# PARASITICS
# The port budgets stand against the mean clock arrival of the routed trees, which the
# constraints measure when they are read, so the wires are read first. The constraints' output
# loads are timed only once the wires are read again after them.
proc read_parasitics {} {
    global top_spef slice_spef slices mode corner
    if {[catch {read_spef $top_spef} message]} {
        fail_and_exit "parasitics $mode $corner" $message
    }
    foreach inst $slices {
        if {[catch {read_spef -path $inst $slice_spef} message]} {
            fail_and_exit "parasitics $mode $corner" "$inst: $message"
        }
    }
}

if {$no_parasitics} {
    puts "note: no parasitics were read"
} else {
    read_parasitics
}

# CONSTRAINTS
set sdc_mode $mode
if {!$no_parasitics && ![env_value IDEAL_CLOCKS 0]} {
    set ::clock_tree_built 1
}
if {[catch {source $sdc} message]} {
    fail_and_exit "constraints $mode $corner" $message
}
# The top's constraints derate only its own record buffers; the slices' tag and state macros
# have a typical view only too, so they get the same doubled derate here.
set typical_only [get_lib_cells -quiet {*/fakeram7_64x28 */fakeregfile_128x64}]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
}
if {[env_value IDEAL_CLOCKS 0]} {
    puts "note: clocks are ideal"
} else {
    set_propagated_clock [all_clocks]
}
if {!$no_parasitics} {
    read_parasitics
}

# SLACK
set failed 0
foreach {check kind} {setup max hold min} {
    set worst [sta::worst_slack_cmd $kind]
    set total [sta::total_negative_slack_cmd $kind]
    if {![string is double -strict $worst] || abs($worst) > 1e20} {
        puts "FAIL $check $mode $corner: no constrained path (worst slack $worst)"
        incr failed
        continue
    }
    set worst [expr {$worst * 1e12}]
    set total [expr {$total * 1e12}]
    set status [expr {$worst < 0 ? "FAIL" : "PASS"}]
    if {$worst < 0} {
        incr failed
    }
    puts "$status $check $mode $corner: WNS [format %.1f [expr {min(0.0, $worst)}]] ps, TNS [format %.1f $total] ps, worst slack [format %.1f $worst] ps"
}
if {$failed} {
    report_checks -path_delay min_max -group_path_count 1 -digits 1
}
puts "[expr {$failed ? "FAIL" : "PASS"}] flat timing $mode $corner: $failed items failed"
exit [expr {$failed ? 1 : 0}]
