# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2 under the rows, M5 and M6 straps over them, and the block's supply pins
# on the M6 straps, where the top's M7 straps land. A rail reaches M5 through a stack of
# single vias, so the M5 straps come every 2.7 um. At twice that pitch, the cells by the
# macros' clock buffers dropped 3.4 mV.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3

# One M6 pair lies just inside the state macros' south edge, so that their lowest rails are fed
# from below as well as from above. The core starts 1.08 um above the die's south edge, so the
# pairs lie at 0.9 um past a whole pitch of the die. At a 5.4 um pitch a tag macro had one pair
# across it, near one end, and its far rails drew their current through 5 um of M5 (7.8 mV at
# the tag column). At 2.7 um each tag macro has two pairs across it.
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 2.52
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# MACRO GRIDS
# The drop analysis draws a macro's current at the middle of its M4 supply rails, so one VDD
# and VSS pair of M5 straps straddles each macro's centre line, and the rest repeat from it at a
# pitch that keeps the outer straps clear of the pin edge. They join every M6 pair that crosses
# the macro. The tags' straps come every 0.8 um, since the whole current of a tag's rail leaves
# through the straps beside its middle.
proc centred_offset {cell width spacing pitch} {
    set master [[ord::get_db] findMaster $cell]
    set half_width [expr {[ord::dbu_to_microns [$master getWidth]] / 2.0}]
    return [expr {fmod($half_width - ($width + $spacing) / 2.0, $pitch)}]
}

define_pdn_grid -name tags -voltage_domains CORE -macro -cells fakeram7_64x28 \
    -halo {0.3 0.3 0.3 0.3}
# The straps are 0.12 um wide, as on the state macros. On a wider strap the grid's via to the
# macro's M4 rail lands over the rail's whole height of 96 nm, an even multiple of the M4 width,
# which the deck forbids (M4.W.3); on 0.12 um its landing is 24 nm tall.
add_pdn_stripe -grid tags -layer M5 -width 0.12 -spacing 0.072 -pitch 0.8 \
    -offset [centred_offset fakeram7_64x28 0.12 0.072 0.8]
add_pdn_connect -grid tags -layers {M4 M5}
add_pdn_connect -grid tags -layers {M5 M6}

define_pdn_grid -name states -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo {0.3 0.3 0.3 0.3}
add_pdn_stripe -grid states -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 \
    -offset [centred_offset fakeregfile_128x64 0.12 0.072 1.8]
add_pdn_connect -grid states -layers {M4 M5}
add_pdn_connect -grid states -layers {M5 M6}
