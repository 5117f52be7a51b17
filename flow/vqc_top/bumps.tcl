read_db $::env(ODB)
source [file join [file dirname [info script]] grid.tcl]
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set half [expr {$::bump_size / 2}]
set step 2.0

# M9 STRAPS
# Each rail's straps as {x_min x_max y_min y_max} in microns.
set straps {}
foreach net_name {VDD VSS} {
    dict set straps $net_name {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            dict lappend straps $net_name [lmap value [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] \
                {ord::dbu_to_microns $value}]
        }
    }
}

# BUMP SITES
# As many columns and rows as fit whole pads, centred on the die.
set columns [expr {int(floor(($die_width - $::bump_size) / $::bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $::bump_size) / $::bump_pitch)) + 1}]
set origin_x [expr {($die_width - ($columns - 1) * $::bump_pitch) / 2}]
set origin_y [expr {($die_height - ($rows - 1) * $::bump_pitch) / 2}]

# FEED POINTS
# Every bump feeds its rail at points 2 um apart along each strap of that rail under the pad.
# The flow's drop analysis takes each bump as one source of the pad's size.
file mkdir $::env(OUT)
set toml [open $::env(OUT)/power_sources.toml w]
foreach net_name {VDD VSS} {
    set sources [open $::env(OUT)/bumps_$net_name.vsrc w]
    set volts [expr {$net_name eq "VDD" ? $::env(VOLTAGE) : 0.0}]
    set parity [expr {$net_name eq "VDD" ? 0 : 1}]
    set points {}
    set bumps 0
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            if {($column + $row) % 2 != $parity} {
                continue
            }
            set x [expr {$origin_x + $column * $::bump_pitch}]
            set y [expr {$origin_y + $row * $::bump_pitch}]
            set under 0
            foreach strap [dict get $straps $net_name] {
                lassign $strap x_min x_max y_min y_max
                if {$x_max < $x - $half || $x_min > $x + $half || $y_max < $y - $half || $y_min > $y + $half} {
                    continue
                }
                set strap_x [expr {($x_min + $x_max) / 2}]
                for {set point_y [expr {max($y - $half, $y_min)}]} {$point_y <= min($y + $half, $y_max)} \
                    {set point_y [expr {$point_y + $step}]} {
                    lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                }
                puts $sources [format "%.3f, %.3f, %.1f, %.3f" $strap_x $y $::bump_size $volts]
                incr under
            }
            if {!$under} {
                error "bumps: no $net_name strap under the bump at $x, $y"
            }
            incr bumps
        }
    }
    close $sources
    puts $toml "sources.$net_name = \[[join $points {, }]\]"
    puts "bumps: $net_name $bumps bumps, [llength $points] feed points"
}
close $toml
