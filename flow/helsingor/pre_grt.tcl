# ============================================================================
# pre_grt.tcl: antenna diodes at the partitions' edges
# ============================================================================
# The partitions' abstracts carry no antenna areas, so the router cannot see a
# partition's gates behind its input pins, nor that a partition's driver joins
# a top net only through upper metal. A diode goes beside each partition input
# and beside each top gate that a partition drives.

# The flow sources this file inside a procedure, so shared names are global.
set ::block [ord::get_db_block]
set ::diode [[ord::get_db] findMaster sg13g2_antennanp]
set ::added 0

proc add_diode {net x y} {
    set name "partition_antenna_$::added"
    set inst [odb::dbInst_create $::block $::diode $name]
    # A pin buffer's short net is kept from repair, not from its diode.
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $kept
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr ::added
}

foreach partition [list u_forwarding u_timekeeping] {
    set inst [$::block findInst $partition]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set gate [$load getInst]
                if {$gate eq $inst || ![$load isInputSignal] || ![string match CORE* [[$gate getMaster] getType]]} continue
                lassign [$gate getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
utl::info FLW 930 "Antenna diodes at partition edges: $::added"

global_connect
detailed_placement
check_placement -verbose

# Hold buffers on the partitions' pins can land far from any free row of the
# top's sparse core, where the default legalizer search stops (DPL-0036). The
# stage's later legalizations retry with a wider search.
if {[info commands ::flow_legalize] eq ""} {
    rename ::detailed_placement ::flow_legalize
    proc ::detailed_placement {args} {
        if {[catch {::flow_legalize {*}$args} message]} {
            utl::warn FLW 931 "detailed placement failed ($message), retried with a wider search"
            ::flow_legalize -max_displacement {3000 800}
        }
    }
}

# Each incremental round of global route becomes a whole route.
source $::env(FLOW_COMMON)/whole_route.tcl
