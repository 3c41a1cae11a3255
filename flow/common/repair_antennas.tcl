# ============================================================================
# repair_antennas.tcl: the antenna repair's legalization, with a wider search
# ============================================================================
# repair_antennas legalizes its diodes with the default search. In
# forwarding's full western column, with the diodes beside its ports' gates
# and its SRAM inputs, the repair after the base detailed route found no site
# for one diode and stopped the stage (DPL-0036, run antenna-1). Sourced ahead
# of the repair, this catches such a failure and legalizes the repair's new
# diodes with a wider search, every other cell held where it stands: a
# legalization with all cells free moved routed cells off their wires, and 60
# nets were left open (run antenna-1). It then reports that diodes were added,
# so that the nets are routed again and checked once more.

if {[info commands ::flow_repair_antennas] eq ""} {
    rename ::repair_antennas ::flow_repair_antennas
    proc ::repair_antennas {args} {
        set block [ord::get_db_block]
        set before [dict create]
        foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
        if {![catch {::flow_repair_antennas {*}$args} result]} { return $result }
        utl::warn FLW 987 "antenna repair: $result; its diodes legalized again with a wider search"
        set held {}
        foreach inst [$block getInsts] {
            if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        set failed [catch {detailed_placement -max_displacement {3000 800}} message]
        foreach inst $held { $inst setPlacementStatus PLACED }
        if {$failed} { error "antenna repair: its diodes found no site ($message)" }
        check_placement -verbose
        return 1
    }
}
