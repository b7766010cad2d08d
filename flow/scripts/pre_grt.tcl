# The floorplan stores the layer ranges, so they are set again here for a
# database floorplanned with other settings.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# LAYER ADJUSTMENTS
# With the platform's 0.25 on every layer, detailed routing of run R1 left
# 65,537 violations after its first pass, two thirds of them on M2 and most of
# the rest on M3, the pin layers; with 0.60 on M2 and 0.45 on M3 run R2 left
# 45,547. The guides are kept further off the pin layers again: on trial T11c's
# tree database (run E8), 0.70, 0.55 and 0.35 on M2 to M4 cut the global
# router's M2 demand by 26 % and its M3 demand by 16 %, with no overflow and
# 1.5 % more wire, and the router's first pass counted 15,879 violations at
# 60 % of the block against T11c's 18,145.
set_global_routing_layer_adjustment M2 0.70
set_global_routing_layer_adjustment M3 0.55
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.15
