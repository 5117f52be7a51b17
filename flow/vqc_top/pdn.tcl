source [file join [file dirname [info script]] grid.tcl]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SLICE PORT EDGES
# The M6 straps of the north-south arm would run on to the M7 straps over the east slices' edge
# and end 0.1 um from those slices' M6 pins. Every pin behind a strap then had to drop to M5 on
# the one track left between, at the M6 pitch, and the router stopped on 280 cut spacing, end of
# line and short violations there. V6 is kept free for a micron beside each slice edge that faces
# the arm while the grid is built, so each M6 strap ends at its last M5 strap and the pins have
# the 19 M5 tracks beyond it. The hook after the grid takes the keep-out off.
set block [ord::get_db_block]
set keep_out [ord::microns_to_dbu 1.0]
foreach name {u_slice0 u_slice2} {
    set box [[$block findInst $name] getBBox]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer V6] \
        [$box xMax] [$box yMin] [expr {[$box xMax] + $keep_out}] [$box yMax]
}
foreach name {u_slice1 u_slice3} {
    set box [[$block findInst $name] getBBox]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer V6] \
        [expr {[$box xMin] - $keep_out}] [$box yMin] [$box xMin] [$box yMax]
}

# ARMS AND MESH
# Rails under the arms' rows, M5 and M6 straps in the arms, M7 straps over the whole die that
# land on the slices' M6 pins, and an M8/M9 mesh of VDD and VSS pairs that reaches the die's
# edges, so that every bump has a strap of its rail under it. The vias between M6 and M7
# and between M8 and M9 need a cut pitch of their own to keep the deck's spacing.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $::m5_strap_width -spacing $::m5_strap_spacing \
    -pitch $::m5_strap_pitch -offset $::m5_strap_offset
add_pdn_stripe -grid top -layer M6 -width $::m6_strap_width -spacing $::m6_strap_spacing \
    -pitch $::m6_strap_pitch -offset $::m6_strap_offset
add_pdn_stripe -grid top -layer M7 -width $::m7_strap_width -spacing $::m7_strap_spacing \
    -pitch $::m7_strap_pitch -offset $::m7_strap_offset
add_pdn_stripe -grid top -layer M8 -width $::m8_strap_width -spacing $::m8_strap_spacing \
    -pitch $::m8_strap_pitch -offset $::m8_strap_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $::m9_strap_width -spacing $::m9_strap_spacing \
    -pitch $::m9_strap_pitch -offset $::m9_strap_offset -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICES
# Each slice's M6 supply pins join the M7 straps that pass over it.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells vqc_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# RECORD BUFFERS
# The halo stops short of the rows' 0.3 um, so that the arm's M5 straps reach the first rail
# beyond each buffer; at 0.3 that rail was fed from one end alone.
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {0.2 0.2 0.2 0.2}
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
