# The floorplan stores the layer ranges, so they are set again here for a
# database floorplanned with other settings.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# LAYER ADJUSTMENTS
# With the platform's 0.25 on every layer, detailed routing of run R1 left
# 65,537 violations after its first pass, two thirds of them on M2 and most of
# the rest on M3, the pin layers. The guides are kept further off those two
# and given more room above.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
