# ============================================================================
# post_cts.tcl: top constraints on the built tree, then repair
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

# A hold buffer can land far from any free row of the top's sparse core, so
# the legalizer gets a wider search when the default one fails.
if {[catch {detailed_placement} message]} {
    utl::warn FLW 920 "detailed placement failed ($message), retried with a wider search"
    detailed_placement -max_displacement {3000 800}
}
check_placement -verbose
