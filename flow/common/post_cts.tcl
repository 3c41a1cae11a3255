# ============================================================================
# post_cts.tcl: constraints again on the built tree, then repair
# ============================================================================
# Port budgets count from the tree's mean arrival, which exists only now.
# The flow has unset SDC_FILE by this stage, so the path comes as FLOW_SDC.

source $::env(FLOW_COMMON)/lib.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree buffers over the fanout limit or with a slow sink are split before the
# repairs time the tree.
if {[flow::split_clock_fanout]} {
    detailed_placement
    estimate_parasitics -placement
}

repair_timing_helper
detailed_placement
check_placement -verbose
