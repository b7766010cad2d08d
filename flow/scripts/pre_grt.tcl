# The floorplan stores the layer ranges, so they are set again here for a
# database floorplanned with other settings.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# LAYER ADJUSTMENTS
# The platform's adjustment from the floorplan step does not reach this
# session (GRT-0022 read 0 %), and detailed routing of run R1 then left 65,537
# violations after its first pass, most of them on M2 and M3 near pins. The
# guides are kept off the pin layers in proportion.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
