# The V6 keep-out beside the slices' port edges served the grid alone; signals may use it.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] ne "NULL" && [[[$obstruction getBBox] getTechLayer] getName] eq "V6"} {
        odb::dbObstruction_destroy $obstruction
    }
}
puts "grid keep-out taken off: [llength [$block getObstructions]] obstructions left"

# NARROW STRAPS
# Beside the north edge the grid leaves a VSS strap on M5 of a single track, 24 nm wide, which
# alone feeds the top row's VSS rail. Its via to M6 lacks the deck's M5 enclosure (V5.M5.EN.1),
# so every M5 strap narrower than the arm's straps loses its vias to M6 and keeps its vias to the
# rails, through which the rails below feed it.
set narrow [ord::microns_to_dbu [expr {$::m5_strap_width / 2.0}]]
set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set slivers {}
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5" && [$sbox getDX] < $narrow} {
                lappend slivers [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
        set doomed {}
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            if {[[$via getBottomLayer] getName] ne "M5"} {
                continue
            }
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            foreach sliver $slivers {
                lassign $sliver x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && [$sbox yMax] >= $y0 && [$sbox yMin] <= $y1} {
                    lappend doomed $sbox
                    break
                }
            }
        }
        foreach sbox $doomed {
            odb::dbSBox_destroy $sbox
        }
        incr removed [llength $doomed]
    }
}
puts "vias to M6 taken off narrow M5 straps: $removed"
