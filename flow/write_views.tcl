foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The routed slice is read with its extracted wires, a placed one with estimates.
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
} else {
    estimate_parasitics -placement
}
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)]} {
    set_propagated_clock [all_clocks]
}

file mkdir $::env(OUT)
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) $::env(OUT)/$::env(DESIGN)_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)/$::env(DESIGN).lef
}
