# ============================================================================
# pre_grt.tcl: forwarding's steps before global routing
# ============================================================================
# The partitions' antenna diodes and whole global routes (flow/common/pre_grt.tcl).

source $::env(FLOW_COMMON)/pre_grt.tcl

# The repairs after global route legalize their cells. In forwarding's full
# western column a whole legalization after 17 resized cells and 4 hold
# buffers moved cells by 96,149 um in all (10.2 um on average), and the
# whole global route after such a legalization went from 603 to 5,974
# gcells of overflow. Each legalization of the stage therefore holds every
# cell that is unchanged since the last one, as the repairs on the routed
# layout do (flow/common/eco.tcl). Where that fails, the cells within 10 um
# of a new or changed one are freed too, and where that fails, the stage's
# legalization runs as before with a wider search.
namespace eval ::grt_place {
    variable before [dict create]
}

proc ::grt_place::record {} {
    variable before
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
}

proc ::grt_place::changed {inst} {
    variable before
    set name [$inst getName]
    if {![dict exists $before $name]} { return 1 }
    return [expr {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]}]
}

proc ::grt_place::legalize {args} {
    flow::follow_diodes
    set block [ord::get_db_block]
    set reach [expr {10 * [$block getDbUnitsPerMicron]}]
    set new {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [::grt_place::changed $inst]} {
            lappend new [list {*}[$inst getLocation]]
        }
    }
    set done 0
    foreach free_reach [list 0 $reach] {
        set held {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED" || [::grt_place::changed $inst]} continue
            lassign [$inst getLocation] x y
            set near 0
            foreach point $new {
                lassign $point new_x new_y
                if {abs($new_x - $x) < $free_reach && abs($new_y - $y) < $free_reach} { set near 1; break }
            }
            if {$near} continue
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
        set failed [catch {::flow_legalize {*}$args} message]
        foreach inst $held { $inst setPlacementStatus PLACED }
        if {!$failed} { set done 1; break }
        utl::warn FLW 983 "legalization with [llength $held] unchanged cells held failed ($message)"
    }
    if {!$done} {
        if {[catch {::flow_legalize {*}$args} message]} {
            utl::warn FLW 984 "detailed placement failed ($message), retried with a wider search"
            ::flow_legalize -max_displacement {3000 800}
        }
    }
    utl::info FLW 985 "legalized [llength $new] new or changed cells"
    ::grt_place::record
}

if {[info commands ::flow_legalize] eq ""} {
    ::grt_place::record
    rename ::detailed_placement ::flow_legalize
    proc ::detailed_placement {args} { ::grt_place::legalize {*}$args }
}
