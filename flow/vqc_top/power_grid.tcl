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
# The slices' views carry no power, so each copy draws its own sign-off power, which enters the
# top's grid through the slice's M6 pins.
if {![info exists ::env(SLICE_POWER_MW)] || $::env(SLICE_POWER_MW) eq ""} {
    error "power grid: no slice power given (SLICE_POWER_MW)"
}
foreach inst [get_cells -filter "ref_name == vqc_slice" *] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$::env(SLICE_POWER_MW) * 1e-3}]
}
set slices "$::env(SLICE_POWER_MW) mW a slice"

# Where a point lies: an arm, the centre, or over a slice.
set block [ord::get_db_block]
set arm_west [ord::dbu_to_microns [[[$block findInst u_slice0] getBBox] xMax]]
set arm_east [ord::dbu_to_microns [[[$block findInst u_slice1] getBBox] xMin]]
set arm_south [ord::dbu_to_microns [[[$block findInst u_slice2] getBBox] yMax]]
set arm_north [ord::dbu_to_microns [[[$block findInst u_slice0] getBBox] yMin]]
proc spine_part {x y} {
    global arm_west arm_east arm_south arm_north
    set column [expr {$x >= $arm_west && $x <= $arm_east}]
    set band [expr {$y >= $arm_south && $y <= $arm_north}]
    if {$column && $band} {
        return centre
    } elseif {$band} {
        return [expr {$x < $arm_west ? "west arm" : "east arm"}]
    } elseif {$column} {
        return [expr {$y < $arm_south ? "south arm" : "north arm"}]
    }
    return "over slice"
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
    set where ""
    set parts {}
    set handle [open $::env(OUT)/$net.voltage.csv]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] name - - x y volts
        set drop [expr {$net eq "VDD" ? $::env(VOLTAGE) - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set where [format "%s at (%.1f, %.1f)" $name $x $y]
        }
        set part [expr {[string match u_slice* $name] ? "slice pins" : [spine_part $x $y]}]
        if {![dict exists $parts $part] || $drop > [dict get $parts $part]} {
            dict set parts $part $drop
        }
    }
    close $handle
    puts $report [format "%s grid in one piece; worst static drop %.2f mV, %.2f%% of %.2f V (vectorless, %s), %s" \
        $net [expr {$worst * 1e3}] [expr {100 * $worst / $::env(VOLTAGE)}] $::env(VOLTAGE) $slices $where]
    foreach part [lsort [dict keys $parts]] {
        puts $report [format "  %-10s worst %.2f mV" $part [expr {[dict get $parts $part] * 1e3}]]
    }
}
close $report
report_power > $::env(OUT)/power.txt
