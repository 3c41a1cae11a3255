# ============================================================================
# eco.tcl: last timing and electrical repairs on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# The repairs start from the routed database of the base flow.
set base [file join [file dirname $::env(RESULTS_DIR)] base]
file mkdir $::env(RESULTS_DIR)
foreach file {5_route.odb 5_route.sdc} { file copy -force $base/$file $::env(RESULTS_DIR)/$file }
load_design 5_route.odb 5_route.sdc
source $::env(FLOW_COMMON)/lib.tcl
source $::env(FLOW_COMMON)/clock_trim.tcl

# ----------------------------------------------------------------------------
# Diodes after a repair, on the routed layout
# ----------------------------------------------------------------------------
# Before routing, a diode that legalization set more than 20 um from its gate
# is placed again beside it (flow/common/lib.tcl). On the routed layout that
# would reroute the port's whole net: in forwarding's full western column 174
# of them were so far off after each legalization of the global route stage
# (run antenna-1). Here such a diode keeps its place. Only a diode that
# stands beside a gate which a repair buffer has taken off the net is
# removed, and a gate with no diode near it gets a new one where no such
# displaced diode is left over for it.
proc flow::downstream_points {net depth} {
    set points {}
    if {$depth <= 0} { return $points }
    foreach iterm [$net getITerms] {
        set gate [$iterm getInst]
        if {![$iterm isInputSignal] || ![flow::is_buffer [$gate getMaster]]} continue
        set out [flow::net_of $gate X]
        if {$out eq "NULL"} continue
        lappend points {*}[flow::gate_points $out]
        foreach other [$out getITerms] {
            if {[$other isInputSignal] && [[[$other getInst] getMaster] isBlock]} {
                set box [$other getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        lappend points {*}[flow::downstream_points $out [expr {$depth - 1}]]
    }
    return $points
}

proc flow::cover_points {net stem points reach} {
    set free [flow::diode_insts $net $stem]
    set missing {}
    foreach point $points {
        set found -1
        for {set i 0} {$i < [llength $free]} {incr i} {
            if {[flow::near_point [lindex $free $i] $point $reach]} { set found $i; break }
        }
        if {$found < 0} { lappend missing $point } else { set free [lreplace $free $found $found] }
    }
    set stale {}
    set displaced {}
    set downstream [flow::downstream_points $net 4]
    foreach inst $free {
        set beside 0
        foreach point $downstream {
            if {[flow::near_point $inst $point $reach]} { set beside 1; break }
        }
        if {$beside} { lappend stale $inst } else { lappend displaced $inst }
    }
    set kept [expr {min([llength $displaced], [llength $missing])}]
    set removed [concat $stale [lrange $displaced $kept end]]
    set missing [lrange $missing $kept end]
    # A partition pin's short net at the top is held against repair, not
    # against its diodes.
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach inst $removed { odb::dbInst_destroy $inst }
    $net setDoNotTouch $held
    foreach point $missing {
        lassign $point x y
        flow::add_antenna_diode $net $x $y $stem
    }
    return [expr {[llength $removed] + [llength $missing]}]
}

# Spare cells stay locked. The base flow's antenna repair after detailed
# routing legalized its diodes and left two spare flops of the top PLACED
# where they stood (run faults-1).
set unlocked 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_c* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        incr unlocked
    }
}
utl::info FLW 955 "ECO: $unlocked spare cells locked again"

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.10}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 0.05}]
set block_hold_margin [expr {[info exists ::env(ECO_BLOCK_HOLD_MARGIN)] ? $::env(ECO_BLOCK_HOLD_MARGIN) : $hold_margin}]

# ----------------------------------------------------------------------------
# Parasitics as sign-off extracts them
# ----------------------------------------------------------------------------
# The sign-off command's parasitics of the base layout, one file a corner. The
# flow's own extraction read 0.13 ns more setup slack than sign-off on the
# timekeeping partition.
set parasitics [file join $::env(RESULTS_DIR) signoff_parasitics]
exec sh -c "cd $::env(FLOW_ROOT) && signoff run signoff/$::env(DESIGN_NAME).toml -D variant=base \
    --only parasitics --out $parasitics" >@ stdout 2>@ stderr
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $parasitics parasitics [dict get $corner_names $corner].spef]
}

puts "ECO start"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

remove_fillers

# ----------------------------------------------------------------------------
# Snapshot of placement and connections
# ----------------------------------------------------------------------------
# Only nets whose pins were added, removed, moved or resized lose their wires.
proc connection_snapshot {} {
    set snapshot {}
    foreach inst [[flow::block] getInsts] {
        dict set snapshot inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [[flow::block] getNets] {
        if {[$net isSpecial]} continue
        set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
        dict set snapshot net [$net getName] $pins
    }
    return $snapshot
}

proc touched_nets {before} {
    set touched {}
    foreach net [[flow::block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
        if {![dict exists $before net $name] || [dict get $before net $name] ne $pins} {
            lappend touched $net
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            if {![dict exists $before inst [$inst getName]] || [dict get $before inst [$inst getName]] ne $now} {
                lappend touched $net
                break
            }
        }
    }
    return $touched
}

# The incremental global route after the repairs ran for over 20 minutes on
# forwarding (run close-1), so it becomes a whole route, and the detailed
# router keeps every wire that was not destroyed.
source $::env(FLOW_COMMON)/whole_route.tcl

set before [connection_snapshot]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock skew
# ----------------------------------------------------------------------------
# The tree builder balances on estimated wires. On the routed layout a gated
# branch, a register on an inner tree net and the leaves beside macros spread
# forwarding's registers over 0.58 ns at the slow corner (release 1.0), so
# sinks more than the window ahead of the latest get delay cells here, on the
# sign-off parasitics. The new nets have none until they are routed.
if {[info exists ::env(ECO_CLOCK_WINDOW)]} {
    set exclude [expr {[info exists ::env(ECO_CLOCK_EXCLUDE)] ? [split $::env(ECO_CLOCK_EXCLUDE) ,] : {}}]
    flow::trim_clock_skew clk_core $::env(ECO_CLOCK_WINDOW) $exclude 0
}

# The top's registers against each partition's: the pin's arrival plus the
# insertion delay that the partition's view gives. A late partition delays
# the top's own tree, an early one its trunk.
proc partition_gaps {} {
    set top [flow::clock_sinks clk_core {u_forwarding/* u_timekeeping/*}]
    set top_mean [expr {[tcl::mathop::+ 0.0 {*}[lmap sink $top { lindex $sink 1 }]] / [llength $top]}]
    set gaps {}
    foreach name {u_forwarding u_timekeeping} {
        set channel [open [file join $::env(PARTITION_VIEWS) [string range $name 2 end]_slow_latency.txt]]
        set latency [string trim [read $channel]]
        close $channel
        dict set gaps $name [expr {$top_mean - [get_property [get_pins $name/clk_core] arrival_max_rise] - $latency}]
    }
    return $gaps
}

proc delay_ahead {inst_name stem gap} {
    set block [flow::block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "ECO: no $inst_name to delay" }
    set master sg13g2_buf_2
    foreach {candidate delay} {sg13g2_dlygate4sd3_1 0.55 sg13g2_dlygate4sd2_1 0.35 sg13g2_dlygate4sd1_1 0.22} {
        if {$delay <= $gap} { set master $candidate; break }
    }
    set index 0
    while {[$block findInst ${stem}_$index] ne "NULL"} { incr index }
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${stem}_$index]
    set net [odb::dbNet_create $block ${stem}_${index}_net]
    $net setSigType CLOCK
    set input [$inst findITerm A]
    [$delay findITerm A] connect [$input getNet]
    [$delay findITerm X] connect $net
    $input disconnect
    $input connect $net
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
    utl::info FLW 972 [format "ECO: %s ahead of %s for %.3f ns" $master $inst_name $gap]
}

if {[info exists ::env(ECO_PARTITION_BALANCE)]} {
    set tolerance $::env(ECO_PARTITION_BALANCE)
    for {set round 0} {$round < 8} {incr round} {
        set gaps [partition_gaps]
        utl::info FLW 973 "ECO: partitions ahead of the top's registers by [join [lmap {name gap} $gaps { format "%s %.3f ns" $name $gap }] {, }]"
        set late [tcl::mathfunc::min {*}[dict values $gaps]]
        if {$late < -$tolerance} {
            delay_ahead clk_core_top_root clk_core_top_eco_delay [expr {-$late}]
            continue
        }
        if {[lindex [lsort -real -decreasing [dict values $gaps]] 0] <= $tolerance} break
        dict for {name gap} $gaps {
            if {$gap > $tolerance} { delay_ahead ${name}_clock_trunk_end ${name}_clock_eco_delay $gap }
        }
    }
}

# ----------------------------------------------------------------------------
# Slew, capacitance and timing
# ----------------------------------------------------------------------------
# The margins cover the change of parasitics when the touched nets are routed
# again (an SRAM output at 69 fF against 64 after a 20% margin, run eco-1).
# A new net has no parasitics until it is routed, and a buf_1 put in on one
# drove an SRAM data pin at 0.779 ns against 0.595 at sign-off (run close-2),
# so the ECO's buffers are at least buf_2.
set_dont_use [get_lib_cells sg13g2_buf_1]
repair_design -slew_margin 20 -cap_margin 40

# SRAM inputs that repair leaves over 0.50 ns at the slow corner (the macros'
# Liberty allows 0.595 ns) get a buffer at the pin. Repair left a window
# macro's A_WEN at 0.615 ns, driven by an a21oi_1 70 um away (run close-2).
set ::eco_pin_buffers 0
proc buffer_slow_sram_inputs {limit} {
    set pin_buffer [[ord::get_db] findMaster sg13g2_buf_4]
    set added 0
    foreach inst [[flow::block] getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew <= $limit} continue
            lassign [flow::outside_point $inst $iterm 2.0] x y
            flow::buffer_pin $iterm $pin_buffer eco_pin_buffer_$::eco_pin_buffers $x $y
            incr ::eco_pin_buffers
            incr added
        }
    }
    return $added
}
utl::info FLW 945 "ECO: [buffer_slow_sram_inputs 0.50] SRAM inputs given a buffer at the pin"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Repair does not buffer a net driven by a pad (RSZ-0075), so a hardened
# block's input that a pad drives straight gets delay cells at its pin until
# its hold is met: rx_data into forwarding's scan inputs missed by 2.359 ns
# in shift (run close-2). Flat timing read the hold of bist_address_q[3]
# inside timekeeping at -0.050 ns where sign-off on the block's view passed it
# with the 0.05 ns margin (run close-3), so block inputs get a margin of
# their own.
proc block_input_delays {margin} {
    set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    set added 0
    foreach inst [[flow::block] getInsts] {
        if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            for {set round 0} {$round < 8} {incr round} {
                set slack [get_property $pin slack_min]
                if {$slack eq "" || $slack eq "INF" || $slack >= $margin} break
                lassign [flow::outside_point $inst $iterm 2.0] x y
                [$iterm getNet] setDoNotTouch 0
                flow::buffer_pin $iterm $delay_cell eco_pin_delay_$::eco_pin_delays $x $y
                incr ::eco_pin_delays
                incr added
            }
        }
    }
    return $added
}
set ::eco_pin_delays 0
set pin_delays [block_input_delays $block_hold_margin]
utl::info FLW 946 "ECO: $pin_delays delay cells at hardened blocks' inputs"

# Only new and resized cells move: with every cell free, the legalizer moved
# forwarding's cells by 4.6 um on average around 100 hold buffers, and 2,808
# nets lost their wires (run close-2).
# With every old cell held, a new cell at an SRAM pin can find no free site
# within the default search once the spare clusters take their rows (a hold
# buffer and an SRAM pin buffer in forwarding, run spares-1), so a failed
# legalization is tried again with a wider search.
proc legalize {} {
    if {[catch {detailed_placement} message]} {
        utl::warn FLW 974 "ECO: detailed placement failed ($message), retried with a wider search"
        detailed_placement -max_displacement {3000 800}
    }
}

# Legalization in steps. First every unchanged cell is held, as in release
# 1.0, where 72 cells moved and 138 nets were routed again (run release-1.0).
# Only where that fails are the old cells within 10 um of each new cell
# freed, or within a halo and 10 um of one that lies in a macro's halo, and
# the new cells legalized again from their spots: two cells that the wider
# search placed far away broke the antenna rule on their long nets, and the
# repair's diodes left the router congested guides (DRT-0352, forwarding,
# run spares-1). Freeing the neighbours of every new cell at once moved
# 1,337 cells in forwarding, 851 nets lost their wires, and the router was
# still at 280 violations after 28 rounds (run spares-1): forwarding's
# western column is 90 to 100% full, so the freed cells only push each
# other along, and its hold buffers land up to 288 um from their spots
# either way.
set ::eco_halos [lmap blockage [$block getBlockages] { expr {[$blockage isSoft] ? [continue] : [$blockage getBBox]} }]
proc new_cell_reach {inst} {
    lassign [$inst getLocation] x y
    set reach [flow::to_dbu 10.0]
    foreach box $::eco_halos {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            set reach [flow::to_dbu [expr {$::env(MACRO_HALO) + 10.0}]]
        }
    }
    return $reach
}
# Diodes that the repairs cut off from their gates follow them
# (flow/common/lib.tcl).
flow::follow_diodes
set new_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before inst $name] && [dict get $before inst $name] eq
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
    if {[$inst getPlacementStatus] ni {PLACED UNPLACED}} continue
    lappend new_cells [list $inst {*}[$inst getLocation] [new_cell_reach $inst]]
}

# Holds every unchanged placed cell that lies outside the reach of the given
# new cells, and returns the held cells.
proc hold_old_cells {before free_around} {
    set held {}
    foreach inst [[flow::block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before inst $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict get $before inst $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
        lassign [$inst getLocation] x y
        set near 0
        foreach point $free_around {
            lassign $point new new_x new_y reach
            if {abs($new_x - $x) < $reach && abs($new_y - $y) < $reach} { set near 1; break }
        }
        if {$near} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    return $held
}

set held [hold_old_cells $before {}]
set failed [catch {detailed_placement} message]
foreach inst $held { $inst setPlacementStatus PLACED }
if {$failed} {
    utl::warn FLW 975 "ECO: detailed placement with every old cell held failed ($message), [llength $new_cells] new cells legalized again with their neighbours free"
    foreach point $new_cells {
        lassign $point inst x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set held [hold_old_cells $before $new_cells]
    legalize
    foreach inst $held { $inst setPlacementStatus PLACED }
}
set displaced [lmap point $new_cells { lassign $point inst x y; lassign [$inst getLocation] now_x now_y; expr {abs($now_x - $x) + abs($now_y - $y)} }]
utl::info FLW 976 [format "ECO: %d new or changed cells legalized, farthest %.1f um from its spot" [llength $new_cells] \
    [expr {[llength $displaced] ? [tcl::mathfunc::max {*}$displaced] / double([flow::dbu]) : 0.0}]]
check_placement -verbose

# The antenna repair reroutes its diodes' nets on the global router's last
# result. After a whole route that had ended with overflow around nets
# kept from the base layout, its guides stayed marked as congested and the
# detailed route stopped (DRT-0352, forwarding, run spares-2). A whole global
# route with every net routed first resets the global router: in a trial
# session on the same placement the repair's 24 diodes then routed clean in
# four rounds (run spares-2).
proc repair_antennas_routed {} {
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_antenna.rpt
    repair_antennas
}

# ----------------------------------------------------------------------------
# Route the touched nets
# ----------------------------------------------------------------------------
# The short nets of pin buffers are held against repair, but an antenna diode
# must be able to join one: a pin buffer that the wider search placed far from
# its SRAM pin broke the antenna rule, and the repair stopped on the held net
# (ODB-0373, forwarding, run spares-1). The spares' tie nets stay held.
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && ![string match spare_c* [$net getName]]} { $net setDoNotTouch 0 }
}
set touched [touched_nets $before]
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 944 "ECO: [llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas_routed
    detailed_route {*}$route_args
}

# ----------------------------------------------------------------------------
# Fanout limit after the antenna diodes
# ----------------------------------------------------------------------------
# Sign-off counts each antenna diode as a load against the kit's fanout limit
# of 8. A leaf of the rx_clk tree drove three registers and eight diodes, and
# memory test address registers nine loads (run close-3). A net over the limit
# is split: the half of its loads farther along their spread, diodes counted
# with the gates, move to a copy of a buffer driver, or to a new buffer where
# the driver is a register or a gate. Halving the gates alone left a register
# with its diodes over the limit after three rounds (run close-3).
proc crowded_nets {limit} {
    set crowded {}
    foreach net [[flow::block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
        if {[$net isDoNotTouch]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads > $limit} { lappend crowded $net }
    }
    return $crowded
}

proc split_crowded_net {net} {
    set block [flow::block]
    set name [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set copies [expr {$driver ne "" && [regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]]}]
    if {$driver eq "" || (!$copies && [$net getSigType] ne "SIGNAL")} {
        utl::warn FLW 948 "ECO: $name is over the fanout limit, and its driver cannot be copied or buffered"
        return {}
    }
    # Spare flops on a clock leaf stay where the tree put them.
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} { lappend loads $iterm }
    }
    set xs [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 1 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set order [lsort -integer -indices [expr {$axis ? $ys : $xs}]]
    set moved [lmap index [lrange $order [expr {[llength $loads] / 2}] end] { lindex $loads $index }]

    $net setDoNotTouch 0
    set copy_net [odb::dbNet_create $block eco_split_${::eco_splits}_net]
    $copy_net setSigType [$net getSigType]
    set touched [list $net $copy_net]
    if {$copies} {
        set inst [$driver getInst]
        set copy [odb::dbInst_create $block [$inst getMaster] eco_split_$::eco_splits]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            lappend touched [$iterm getNet]
        }
        [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
        lassign [$inst getLocation] x y
    } else {
        set copy [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco_split_$::eco_splits]
        [$copy findITerm A] connect $net
        [$copy findITerm X] connect $copy_net
        set x [expr {round([tcl::mathfunc::double [tcl::mathop::+ 0 {*}[lmap iterm $moved { lindex [[$iterm getInst] getLocation] 0 }]]] / [llength $moved])}]
        set y [expr {round([tcl::mathfunc::double [tcl::mathop::+ 0 {*}[lmap iterm $moved { lindex [[$iterm getInst] getLocation] 1 }]]] / [llength $moved])}]
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr ::eco_splits

    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $copy_net
    }
    utl::info FLW 947 "ECO: $name split, [llength $moved] of [llength $loads] loads moved to [expr {$copies ? "a copy of its driver" : "a new buffer"}]"
    return $touched
}

proc route_touched {touched} {
    global_route -start_incremental
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_round.rpt
    detailed_route {*}$::route_args
    for {set repair 0} {$repair < 3 && [check_antennas]} {incr repair} {
        repair_antennas_routed
        detailed_route {*}$::route_args
    }
}

# New cells of a later round are legalized the same way: every kept cell
# held first, and only where that fails the kept cells within reach of a new
# cell freed. In forwarding's second round with the clock trimmed, the hold
# buffers found no site with every old cell held, the wider search placed
# them far off, and the route stood at 411 violations after 11 rounds (run
# spares-2).
proc place_new_cells {keep} {
    set held {}
    set new_cells {}
    foreach inst [[flow::block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[apply $keep $inst]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        } else {
            lappend new_cells [list $inst {*}[$inst getLocation] [new_cell_reach $inst]]
        }
    }
    if {[catch {detailed_placement} message]} {
        utl::warn FLW 977 "ECO: detailed placement with every kept cell held failed ($message), [llength $new_cells] new cells legalized again with their neighbours free"
        foreach point $new_cells {
            lassign $point inst x y
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        foreach inst $held {
            lassign [$inst getLocation] x y
            foreach point $new_cells {
                lassign $point new new_x new_y reach
                if {abs($new_x - $x) < $reach && abs($new_y - $y) < $reach} { $inst setPlacementStatus PLACED; break }
            }
        }
        legalize
    }
    foreach inst $held { $inst setPlacementStatus PLACED }
}

proc split_crowded_rounds {} {
    for {set round 0} {$round < 3} {incr round} {
        set touched {}
        foreach net [crowded_nets 8] { lappend touched {*}[split_crowded_net $net] }
        if {![llength $touched]} break
        set spots [dict create]
        foreach inst [[flow::block] getInsts] { dict set spots $inst [list {*}[$inst getLocation] [$inst getOrient]] }
        place_new_cells {{inst} { expr {![string match eco_split_* [$inst getName]]} }}
        # Kept cells that a failed held legalization freed and moved lose
        # their wires too: left out, forwarding's route after a split stopped
        # on a pin that its wire no longer reached (DRT-0206, run antenna-1).
        foreach inst [[flow::block] getInsts] {
            if {[dict exists $spots $inst] && [dict get $spots $inst] eq [list {*}[$inst getLocation] [$inst getOrient]]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { lappend touched $net }
            }
        }
        route_touched $touched
    }
}

set ::eco_splits 0
split_crowded_rounds

# ----------------------------------------------------------------------------
# Second round on the routed layout's own parasitics
# ----------------------------------------------------------------------------
# A register or memory clock pin that lies far from its tree driver can see a
# slow edge on the extracted wire, which the tree's own estimate missed: a
# memory test collar flop 300 um from its level-5 buffer read 152.8 ps at the
# typical corner against 150 ps (run faults-1). Each such pin gets a buffer
# beside it.
proc buffer_slow_clock_sinks {limit} {
    set block [flow::block]
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {![regexp {^(sg13g2_s?df|RM_IHPSG13_)} $cell]} continue
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew <= $limit} continue
            set name [$inst getName]_[[$iterm getMTerm] getName]_sink_buffer
            set buffer [odb::dbInst_create $block $master $name]
            set sink_net [odb::dbNet_create $block ${name}_net]
            $sink_net setSigType CLOCK
            $iterm disconnect
            $iterm connect $sink_net
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $sink_net
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            utl::info FLW 954 "[$inst getName]/[[$iterm getMTerm] getName]: clock slew [format %.3f $slew] ns, buffered"
            incr count
        }
    }
    return $count
}

# A gate on a path under the setup margin whose output slew on the routed
# layout's parasitics is over the limit gets a buf_8 beside it, which takes
# over its net. In forwarding's second round, repair_timing read +0.107 ns
# after its buffers and resizing, and sign-off then read -0.326 ns on the same
# path: an o21ai_1 drove 96 fF at a slew of 1.46 ns, another 70 fF at 1.07 ns
# and an xor2_1 72 fF at 0.94 ns, and the repair had left them (run
# antenna-1). ECO_ROUND_DRIVER_SLEW sets the limit and turns this on.
set ::eco_driver_buffers 0
proc buffer_slow_path_drivers {limit margin} {
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set done [dict create]
    set added 0
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set slew [get_property $pin slew_max]
            if {$slew <= $limit} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "" || $iterm eq "NULL" || [dict exists $done $iterm]} continue
            dict set done $iterm 1
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [$iterm getNet] eq "NULL" ||
                [[$iterm getNet] getSigType] ne "SIGNAL"} continue
            lassign [$inst getLocation] x y
            flow::buffer_pin $iterm $master eco_driver_buffer_$::eco_driver_buffers $x $y
            utl::info FLW 957 [format "ECO second round: %s/%s, slew %.3f ns, given a buffer" \
                [$inst getName] [[$iterm getMTerm] getName] $slew]
            incr ::eco_driver_buffers
            incr added
        }
    }
    return $added
}

# The repairs above changed nets whose parasitics still come from the base
# layout: a memory test address register lost three of its eight loads to a
# repair buffer, kept its old 0.24 pF of wire in this session, and a
# partition input that read +0.180 ns of hold here met only +0.040 ns at
# sign-off and -0.014 ns in flat timing (run close-3). The routed layout is
# extracted by the sign-off command, and hold is repaired again on it, at the
# partitions' inputs with their own margin. ECO_SECOND_ROUND = 1 turns it on.
# With ECO_ROUND_SETUP_MARGIN set, setup is repaired there too, below that
# margin.
if {[info exists ::env(ECO_SECOND_ROUND)] && $::env(ECO_SECOND_ROUND)} {
    set round_variant eco_round
    set round_dir [file join [file dirname $::env(RESULTS_DIR)] $round_variant]
    file delete -force $round_dir
    file mkdir $round_dir
    write_db $round_dir/6_final.odb
    exec sh -c "cd $::env(FLOW_ROOT) && signoff run signoff/$::env(DESIGN_NAME).toml -D variant=$round_variant \
        --only parasitics --out $round_dir/signoff_parasitics" >@ stdout 2>@ stderr
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner [file join $round_dir signoff_parasitics parasitics [dict get $corner_names $corner].spef]
    }
    puts "ECO second round start"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3

    set before [connection_snapshot]
    global_route -start_incremental
    if {[info exists ::env(ECO_ROUND_SINK_SLEW)]} {
        utl::info FLW 953 "ECO second round: [buffer_slow_clock_sinks $::env(ECO_ROUND_SINK_SLEW)] clock sinks given a buffer of their own"
    }
    if {[info exists ::env(ECO_ROUND_DRIVER_SLEW)]} {
        buffer_slow_path_drivers $::env(ECO_ROUND_DRIVER_SLEW) $::env(ECO_ROUND_SETUP_MARGIN)
    }
    if {[info exists ::env(ECO_ROUND_SETUP_MARGIN)]} {
        repair_timing -setup -setup_margin $::env(ECO_ROUND_SETUP_MARGIN) -repair_tns 100 -verbose
    }
    repair_timing -hold -hold_margin $hold_margin -verbose
    # With ECO_ROUND_SRAM_SLEW set, SRAM inputs over that slew on the routed
    # layout's parasitics get a buffer at the pin too: three of forwarding's
    # message log BIST inputs read 0.596 ns at sign-off against 0.595 after
    # the first round had rerouted their nets (run antenna-1).
    if {[info exists ::env(ECO_ROUND_SRAM_SLEW)]} {
        utl::info FLW 956 "ECO second round: [buffer_slow_sram_inputs $::env(ECO_ROUND_SRAM_SLEW)] SRAM inputs given a buffer at the pin"
    }
    set pin_delays [block_input_delays $block_hold_margin]
    utl::info FLW 951 "ECO second round: $pin_delays delay cells at hardened blocks' inputs"
    flow::follow_diodes
    set ::eco_before $before
    place_new_cells {{inst} {
        set name [$inst getName]
        expr {[dict exists $::eco_before inst $name] &&
              [dict get $::eco_before inst $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]}
    }}
    set touched [touched_nets $before]
    utl::info FLW 952 "ECO second round: [llength $touched] nets routed again"
    foreach net $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_round.rpt
    detailed_route {*}$route_args
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        repair_antennas_routed
        detailed_route {*}$route_args
    }
    split_crowded_rounds
}
foreach net [crowded_nets 8] { utl::warn FLW 949 "ECO: [$net getName] is still over the fanout limit" }

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} { error "ECO: unrouted nets remain" }

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# The database goes out first: extraction drops the router's minimum-area
# patches from the wires in memory.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# The flow's extraction, for the record only: sign-off extracts again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_routed.spef
write_spef $spef
foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
puts "ECO end"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# The report stopped with 'invalid command name "0"' on a fanout entry
# without a slack (run close-3), after the database was written.
if {[catch {report_check_types -max_slew -max_capacitance -max_fanout -violators} message]} {
    utl::warn FLW 950 "ECO: electrical report failed ($message)"
}
