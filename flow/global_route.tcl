read_db $::env(ODB)

# The flow's layers and the platform's capacity reduction, with the level's own adjustments where
# given, so that the overflow is the one that the routing stage would meet.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
if {[info exists ::env(ROUTE_LAYERS_TCL)]} {
    source $::env(ROUTE_LAYERS_TCL)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose -guide_file $::env(OUT)/route.guide \
    -congestion_report_file $::env(OUT)/congestion.rpt
