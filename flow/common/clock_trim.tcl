# ============================================================================
# clock_trim.tcl: clock skew trim on a built tree
# ============================================================================

# Rising-edge sinks of a clock in operation, as {pin arrival iterm}, leaving
# out pins that match a pattern and pins that a clock from another source
# reaches too
proc flow::clock_sinks {clock {exclude {}}} {
    set held [get_ports -quiet {test_mode scan_en}]
    if {[llength $held]} { set_case_analysis 0 $held }
    set others {}
    set sources [lmap pin [get_property [get_clocks $clock] sources] { get_full_name $pin }]
    foreach other [all_clocks] {
        if {[get_name $other] eq $clock} continue
        set own [lmap pin [get_property $other sources] { get_full_name $pin }]
        if {$own eq $sources} continue
        foreach pin [all_registers -clock_pins -clock $other] { dict set others [get_full_name $pin] 1 }
    }
    set sinks {}
    foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
        set name [get_full_name $pin]
        if {[dict exists $others $name] || [flow::matches_any $name $exclude]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        lappend sinks [list $name $arrival [sta::sta_to_db_pin $pin]]
    }
    if {[llength $held]} { unset_case_analysis $held }
    return $sinks
}

# Sinks that the tree reaches more than a window ahead of its latest sink get
# a buffer, behind a delay cell where they need more, ahead of them, one group for each clock net, until they lie in
# the upper half of the window. A gated branch or a leaf left beside a macro
# then no longer sets the spread, and the latest sinks are left as they are.
# The new cells are left where their sinks lie, for the caller to legalize.
proc flow::trim_clock_skew {clock window {exclude {}} {reestimate 1} {rounds 4}} {
    set block [flow::block]
    set cells {sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd1_1 0.32 {} 0.10}
    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        set sinks [flow::clock_sinks $clock $exclude]
        if {![llength $sinks]} { error "clock trim: $clock reaches no sink" }
        set times [lmap sink $sinks { lindex $sink 1 }]
        set latest [tcl::mathfunc::max {*}$times]
        set earliest [tcl::mathfunc::min {*}$times]
        utl::info FLW 970 [format "Clock trim %s round %d: %d sinks from %.3f to %.3f ns, spread %.3f ns" \
            $clock $round [llength $sinks] $earliest $latest [expr {$latest - $earliest}]]
        set aim [expr {$latest - $window / 2.0}]
        set groups {}
        foreach sink $sinks {
            lassign $sink name arrival iterm
            if {$arrival >= $latest - $window} continue
            if {$iterm eq "NULL" || $iterm eq ""} { error "clock trim: $name is not an instance pin" }
            dict lappend groups [[$iterm getNet] getName] [list $iterm $arrival]
        }
        if {![dict size $groups]} break
        # A leaf net's early sinks share a buffer only within the tree's
        # cluster diameter of the first sink of their cluster: one trim
        # buffer at the top drove
        # sinks 280 um apart on both sides of a FIFO macro, at a clock slew
        # of 239 ps against 150 (trial of the top, run spares-2).
        set reach [flow::to_dbu [expr {[info exists ::env(CTS_CLUSTER_DIAMETER)] ? $::env(CTS_CLUSTER_DIAMETER) : 60.0}]]
        set clusters {}
        dict for {net_name members} $groups {
            set seeds {}
            foreach member $members {
                lassign [flow::centre [[lindex $member 0] getInst]] cx cy
                set placed 0
                for {set index 0} {$index < [llength $seeds]} {incr index} {
                    lassign [lindex $seeds $index] sx sy
                    if {abs($cx - $sx) <= $reach && abs($cy - $sy) <= $reach} {
                        dict lappend clusters [list $net_name $index] $member
                        set placed 1
                        break
                    }
                }
                if {!$placed} {
                    dict lappend clusters [list $net_name [llength $seeds]] $member
                    lappend seeds [list $cx $cy]
                }
            }
        }
        dict for {key members} $clusters {
            set net_name [lindex $key 0]
            set need [expr {$aim - [tcl::mathfunc::min {*}[lmap member $members { lindex $member 1 }]]}]
            set delay_name {}
            foreach {candidate delay} $cells {
                if {$delay <= $need} { set delay_name $candidate; break }
            }
            set iterms [lmap member $members { lindex $member 0 }]
            set x 0
            set y 0
            foreach iterm $iterms {
                lassign [flow::centre [$iterm getInst]] cx cy
                incr x $cx
                incr y $cy
            }
            set x [expr {$x / [llength $iterms]}]
            set y [expr {$y / [llength $iterms]}]
            # A delay cell's weak output would slow the sinks' clock edges
            # past the 150 ps limit (368 ps at the typical corner, run
            # spares-1), so a buffer drives them.
            set index $added
            while {[$block findInst clock_trim_$index] ne "NULL"} { incr index }
            set name clock_trim_$index
            set net [$block findNet $net_name]
            if {$delay_name ne ""} {
                set delay [odb::dbInst_create $block [[ord::get_db] findMaster $delay_name] ${name}_delay]
                set inner [odb::dbNet_create $block ${name}_delay_net]
                $inner setSigType CLOCK
                [$delay findITerm A] connect $net
                [$delay findITerm X] connect $inner
                $delay setLocation $x $y
                $delay setPlacementStatus PLACED
                set net $inner
            }
            set driver [expr {[llength $iterms] > 4 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $driver] $name]
            [$inst findITerm A] connect $net
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            [$inst findITerm X] connect $net
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach iterm $iterms {
                set sink [$iterm getInst]
                set held [$sink isDoNotTouch]
                $sink setDoNotTouch 0
                $iterm disconnect
                $iterm connect $net
                $sink setDoNotTouch $held
            }
            incr added
        }
        if {$reestimate} { estimate_parasitics -placement }
    }
    utl::info FLW 971 "Clock trim $clock: $added sink groups given a buffer or a delay cell and a buffer"
    return $added
}
