set block [ord::get_db_block]

# CLOCK WIRES
# The tree runs its trunks on the layer that CLOCK_WIRE_LAYER names. The platform's clock value
# is nearly three times that layer's resistance, which would size the tree for wires it never gets.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# MACRO CLOCK PINS
# The tree builder puts macros on a branch of their own, which clocked them well ahead of the
# registers beside them. Their clock pins leave the clock here and join the register tree once
# it stands. CLOCK_TREE_MACROS, where set, names the masters that this applies to, so that a
# hardened block's clock pin stays on the clock for the tree to reach.
set detached_masters "*"
if {[info exists ::env(CLOCK_TREE_MACROS)]} {
    set detached_masters $::env(CLOCK_TREE_MACROS)
}
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set listed 0
    foreach pattern $detached_masters {
        if {[string match $pattern [$master getName]]} {
            set listed 1
        }
    }
    if {!$listed} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] $clocks]
        $iterm disconnect
    }
}
puts "clock tree setup: [llength $::macro_clock_pins] macro clock pins taken off the clock"
