# ============================================================================
# repair_antennas.tcl: the antenna repair's legalization, with a wider search
# ============================================================================
# repair_antennas legalizes its diodes with the default search. In
# forwarding's full western column, with the diodes beside its ports' gates
# and its SRAM inputs, the repair after the base detailed route found no site
# for one diode and stopped the stage (DPL-0036, run antenna-1). Sourced ahead
# of the repair, this catches such a failure, legalizes the repair's diodes
# with a wider search, as the flow's other legalizations do, and reports that
# diodes were added, so that the net is routed again and checked once more.

if {[info commands ::flow_repair_antennas] eq ""} {
    rename ::repair_antennas ::flow_repair_antennas
    proc ::repair_antennas {args} {
        if {![catch {::flow_repair_antennas {*}$args} result]} { return $result }
        utl::warn FLW 987 "antenna repair: $result; its diodes legalized again with a wider search"
        detailed_placement -max_displacement {3000 800}
        check_placement -verbose
        return 1
    }
}
