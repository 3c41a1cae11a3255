# ============================================================================
# fastroute.tcl: global route layers and capacity adjustments
# ============================================================================
# Metal2 carries most pin access and crowds the detailed router, so it gives
# up the most capacity.

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock Metal3-$::env(MAX_ROUTING_LAYER)
