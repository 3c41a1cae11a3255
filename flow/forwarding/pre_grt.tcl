# ============================================================================
# pre_grt.tcl: forwarding's steps before global routing
# ============================================================================
# The partitions' antenna diodes and whole global routes (flow/common/pre_grt.tcl).

source $::env(FLOW_COMMON)/pre_grt.tcl

# The repairs after global route legalize their new cells. With the antenna
# diodes in place, four dedup read flops beside the window macros found no
# site within the default search there (DPL-0036), so a failed legalization
# of the stage is tried again with a wider search, as at the top.
if {[info commands ::flow_legalize] eq ""} {
    rename ::detailed_placement ::flow_legalize
    proc ::detailed_placement {args} {
        if {[catch {::flow_legalize {*}$args} message]} {
            utl::warn FLW 983 "detailed placement failed ($message), retried with a wider search"
            ::flow_legalize -max_displacement {3000 800}
        }
    }
}
