foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] final_layers.tcl]
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SLICES
# The slices' views carry no power. Where SLICE_POWER_MW is given, each copy draws that much;
# otherwise only the top's own cells and buffers load the grid.
if {[info exists ::env(SLICE_POWER_MW)]} {
    foreach inst [get_cells -filter "ref_name == vqc_slice" *] {
        set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$::env(SLICE_POWER_MW) * 1e-3}]
    }
    set slices "$::env(SLICE_POWER_MW) mW a slice"
} else {
    set slices "slices not counted"
}

# RAILS
# Each rail must be in one piece, then its drop is solved with the bumps as its only sources.
set report [open $::env(OUT)/power_grid.txt w]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(OUT)/$net.connectivity.rpt} message]} {
        puts $report "FAIL $net grid: $message"
        close $report
        error "power grid: $net is not in one piece"
    }
    analyze_power_grid -net $net -vsrc $::env(OUT)/bumps_$net.vsrc -voltage_file $::env(OUT)/$net.voltage.csv
    set worst 0.0
    set handle [open $::env(OUT)/$net.voltage.csv]
    gets $handle
    while {[gets $handle line] >= 0} {
        set volts [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? $::env(VOLTAGE) - $volts : $volts}]
        set worst [expr {max($worst, $drop)}]
    }
    close $handle
    puts $report [format "%s grid in one piece; worst static drop %.2f mV, %.2f%% of %.2f V (vectorless, %s)" \
        $net [expr {$worst * 1e3}] [expr {100 * $worst / $::env(VOLTAGE)}] $::env(VOLTAGE) $slices]
}
close $report
report_power > $::env(OUT)/power.txt
