# ============================================================================
# post_global_place.tcl: scan chains stitched by placed location, buffers at
# SRAM outputs and at chain-end ports
# ============================================================================

source $::env(FLOW_COMMON)/lib.tcl

flow::scan_stitch $::env(SCAN_CHAINS) $::env(SCAN_AVOID_LAST)
flow::buffer_sram_outputs
if {!$::env(DONT_BUFFER_PORTS)} { flow::buffer_direct_ports }
global_connect
estimate_parasitics -placement
