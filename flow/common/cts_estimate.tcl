# ============================================================================
# cts_estimate.tcl: slack per clock on a trial tree, one corner
# ============================================================================
# Builds a clock tree on the placed database in this session only and reports
# the worst setup and hold slack of each clock with propagated clocks. Run it
# with one corner loaded: with several, a forwarded clock's latency mixes the
# corners and the egress check compares slow data with a fast strobe.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_COMMON)/lib.tcl
load_design 3_place.odb 3_place.sdc

# ----------------------------------------------------------------------------
# Trial tree and constraints against it
# ----------------------------------------------------------------------------
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Worst slack by clock
# ----------------------------------------------------------------------------
set scene $::env(CORNERS)
puts [format "%-12s %-6s %-6s %10s" clock corner check slack_ns]
foreach clock [lsort [lmap c [all_clocks] { get_name $c }]] {
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -path_group $clock -scenes $scene -path_delay $side \
            -group_path_count 1 -sort_by_slack]
        set worst [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "-"}]
        puts [format "%-12s %-6s %-6s %10s" $clock $scene $check $worst]
    }
}
