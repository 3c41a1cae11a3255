# ============================================================================
# report_place.tcl: placed slack per clock and utilization
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_COMMON)/lib.tcl
set sdc_name [expr {[info exists ::env(FLOW_SDC_NAME)] ? $::env(FLOW_SDC_NAME) : "3_place.sdc"}]
load_design $::env(FLOW_ODB) $sdc_name

# After the tree the clocks are propagated; before it they stay ideal.
if {$sdc_name ne "3_place.sdc"} {
    set_propagated_clock [all_clocks]
}
set parasitics [expr {[info exists ::env(FLOW_PARASITICS)] ? $::env(FLOW_PARASITICS) : "placement"}]
estimate_parasitics -$parasitics

# ----------------------------------------------------------------------------
# Slack by clock, slow corner
# ----------------------------------------------------------------------------
puts [format "%-12s %-6s %10s %10s %9s" clock check wns_ns tns_ns failing]
foreach clock [lsort [lmap c [all_clocks] { get_name $c }]] {
    foreach {check side} {setup max hold min} {
        set scene [expr {$side eq "max" ? "slow" : "fast"}]
        set paths [find_timing_paths -path_group $clock -scenes $scene -path_delay $side \
            -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        set worst ""
        set total 0.0
        set failing 0
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0} { set total [expr {$total + $slack}]; incr failing }
        }
        if {$worst eq ""} { set worst nan }
        puts [format "%-12s %-6s %10s %10.3f %9d" $clock $check \
            [expr {$worst eq "nan" ? "-" : [format %.3f $worst]}] $total $failing]
    }
}

# ----------------------------------------------------------------------------
# Cells and utilization
# ----------------------------------------------------------------------------
lassign [flow::logic_cells] cells area
puts [format "logic cells without buffers and ties: %d" $cells]
report_design_area
