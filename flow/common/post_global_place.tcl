# ============================================================================
# post_global_place.tcl: scan chains stitched by placed location
# ============================================================================

source $::env(FLOW_COMMON)/lib.tcl

flow::scan_stitch $::env(SCAN_CHAINS) $::env(SCAN_AVOID_LAST)
estimate_parasitics -placement
