# ============================================================================
# pre_grt.tcl: antenna diodes at the partitions' edges and the FIFO SRAMs
# ============================================================================
# The partitions' abstracts carry no antenna areas, so the router cannot see a
# partition's gates behind its input pins, nor that a partition's driver joins
# a top net only through upper metal. A diode goes beside each partition input
# and beside each top gate that a partition drives; inside each partition a
# diode stands beside each gate behind an input (flow/common/pre_grt.tcl).
# An SRAM's own wire takes up to 41% of the antenna limit, which the router
# cannot see either, so each FIFO SRAM input gets a diode too
# (flow/common/lib.tcl): on data nets after global placement, on clock nets
# here.

source $::env(FLOW_COMMON)/lib.tcl

set added 0
foreach partition [list u_forwarding u_timekeeping] {
    set inst [[flow::block] findInst $partition]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            flow::add_antenna_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}] partition_antenna
            incr added
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set gate [$load getInst]
                if {$gate eq $inst || ![$load isInputSignal] || ![string match CORE* [[$gate getMaster] getType]]} continue
                lassign [$gate getLocation] x y
                flow::add_antenna_diode $net $x $y partition_antenna
                incr added
            }
        }
    }
}
utl::info FLW 930 "Antenna diodes at partition edges: $added"
flow::diodes_at_sram_inputs clock

global_connect
flow::legalize_diodes

# A partition pin's short net is held against repair, not against its
# diodes: a diode on one stopped the stage (ODB-0372, run antenna-1).
if {[info commands flow::cover_points_held] eq ""} {
    rename flow::cover_points flow::cover_points_held
    proc flow::cover_points {net stem points reach} {
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        set changed [flow::cover_points_held $net $stem $points $reach]
        $net setDoNotTouch $held
        return $changed
    }
}

# Before each, the diodes that a repair cut off from their gates follow them
# (flow/common/lib.tcl). Hold buffers on the partitions' pins can land far from any free row of the
# top's sparse core, where the default legalizer search stops (DPL-0036). The
# stage's later legalizations retry with a wider search.
if {[info commands ::flow_legalize] eq ""} {
    rename ::detailed_placement ::flow_legalize
    proc ::detailed_placement {args} {
        flow::follow_diodes
        if {[catch {::flow_legalize {*}$args} message]} {
            utl::warn FLW 931 "detailed placement failed ($message), retried with a wider search"
            ::flow_legalize -max_displacement {3000 800}
        }
    }
}

# Each incremental round of global route becomes a whole route.
source $::env(FLOW_COMMON)/whole_route.tcl
