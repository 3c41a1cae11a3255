# ============================================================================
# fastroute.tcl: forwarding's global route capacity
# ============================================================================
# Between the dedup window macros, 128 output buffers and the repairs after
# global route left Metal3 one track short in 52 gcells, and the incremental
# route stopped on it (GRT-0232), so Metal3 keeps more of its capacity here.

source $::env(FLOW_COMMON)/fastroute.tcl
set_global_routing_layer_adjustment Metal3 0.35
