# ============================================================================
# post_global_place.tcl: forwarding's soft strips taken away, then the steps
# of every level after global placement
# ============================================================================
set strips 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
        odb::dbBlockage_destroy $blockage
        incr strips
    }
}
utl::info FLW 990 "$strips soft strips taken away after global placement"
source $::env(FLOW_COMMON)/post_global_place.tcl
