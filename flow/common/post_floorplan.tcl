# ============================================================================
# post_floorplan.tcl: scan flops ahead of the power grid
# ============================================================================

source $::env(FLOW_COMMON)/lib.tcl

# Scan replacement crashes once the power grid exists, so it runs here.
flow::scan_replace
