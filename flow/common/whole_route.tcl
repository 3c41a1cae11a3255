# ============================================================================
# whole_route.tcl: whole global routes in place of incremental rounds
# ============================================================================
# OpenROAD's incremental global route after a repair ran for up to half an
# hour on a few gcells of single-track overflow and then stopped (GRT-0232,
# run close-1), even where the repair had changed nothing. Sourced ahead of
# global routing, this replaces each incremental round by a whole global
# route, which converges in a few minutes, and leaves any overflow that
# remains to the detailed router.

if {[info commands ::flow_global_route] eq ""} {
    rename ::global_route ::flow_global_route
    proc ::global_route {args} {
        if {"-start_incremental" in $args} return
        if {"-end_incremental" in $args} {
            set args [lsearch -all -inline -not -exact $args -end_incremental]
            lappend args -allow_congestion -congestion_iterations 30
            utl::info FLW 932 "incremental global route replaced by a whole one"
        }
        ::flow_global_route {*}$args
    }
}

# The antenna repairs that follow such rounds, on the routed layout too,
# legalize their diodes with a wider search where the default one fails.
source $::env(FLOW_COMMON)/repair_antennas.tcl
