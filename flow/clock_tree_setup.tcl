set block [ord::get_db_block]

# CLOCK WIRES
# The tree runs its trunks on the layer that CLOCK_WIRE_LAYER names. The platform's clock value
# is nearly three times that layer's resistance, which would size the tree for wires it never gets.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# MACRO CLOCK PINS
# The tree builder puts macros on a branch of their own, which clocked them well ahead of the
# registers beside them. Their clock pins leave the clock here and join the register tree once
# it stands.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "clock tree setup: [llength $::macro_clock_pins] macro clock pins taken off the clock"
