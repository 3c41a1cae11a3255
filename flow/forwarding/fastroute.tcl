# ============================================================================
# fastroute.tcl: forwarding's global route capacity
# ============================================================================
# Every net between the dedup window macros leaves their facing pin edges
# to the west, through the band between them. Its entrance was one track
# short in up to 52 gcells, which stopped the incremental route (GRT-0232)
# even at an adjustment of 0.35, so Metal3 keeps most of its capacity here.

source $::env(FLOW_COMMON)/fastroute.tcl
set_global_routing_layer_adjustment Metal3 0.20
