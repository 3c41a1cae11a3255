# ============================================================================
# post_cts.tcl: constraints again on the built tree, then repair
# ============================================================================
# Port budgets count from the tree's mean arrival, which exists only now.
# The flow has unset SDC_FILE by this stage, so the path comes as FLOW_SDC.

source $::env(FLOW_COMMON)/lib.tcl
source $::env(FLOW_COMMON)/spares.tcl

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

# Sinks far ahead of the tree's latest get delay cells now, on estimated
# wires, so that the trim on the routed layout has little left to add: 241
# groups there took forwarding's ECO route 14 rounds (run spares-1).
if {[info exists ::env(CTS_CLOCK_WINDOW)] && $::env(CTS_CLOCK_WINDOW) ne ""} {
    source $::env(FLOW_COMMON)/clock_trim.tcl
    flow::trim_clock_skew clk_core $::env(CTS_CLOCK_WINDOW)
    detailed_placement
    estimate_parasitics -placement
}

utl::info FLW 963 "Spare flops held on the built tree: [flow::hold_spare_flops]"

repair_timing_helper
flow::follow_diodes
detailed_placement
check_placement -verbose
