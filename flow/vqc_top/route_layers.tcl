# LAYER ADJUSTMENTS
# The platform holds back a quarter of every layer for detailed routing, which the spine's cells
# need on M2 and M3, where their pins are reached. M5 and M7 in the arms carry only wires that
# pass through, over cells whose pins they never reach, and M7 over the slices has no pin at
# all, so both keep a tenth. M4 and M6 reach only the port pins, the record buffers' pins (M4)
# and the slices' pins along the north-south arm (M6), so they keep 0.15.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.10

# TOOL SETTINGS
# Settings of the router's own for the repairs on global routes, kept in tools/.
set tool_settings [file join $::env(PROJECT_ROOT) tools route_settings.tcl]
if {[file exists $tool_settings]} {
    source $tool_settings
}
