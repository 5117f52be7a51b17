# LAYER ADJUSTMENTS
# The platform holds back a quarter of every layer for detailed routing. Nets to the western
# state macros cross the eastern pair on M6, the only horizontal layer above the macros'
# obstructions. There a quarter left 159 gcell edges one track short and 0.15 left ten, each
# with free tracks under it. M6 has no cell pins inside the slice, so it keeps a twentieth. A
# tenth left one gcell edge at the macros' east backs two tracks short, against one track, and
# the routed write data into the eastern pair came out 24 ps slower.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.05
