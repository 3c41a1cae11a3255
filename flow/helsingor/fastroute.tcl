# ============================================================================
# fastroute.tcl: the top's global route capacity
# ============================================================================
# Forwarding's pins share 230 um of its bottom edge above the RX FIFO, where
# the trial route still overflowed after 60 iterations with the shared
# adjustments. The top's logic is sparse elsewhere, so the detailed router
# gets the lower layers' capacity.

source $::env(FLOW_COMMON)/fastroute.tcl
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.30
