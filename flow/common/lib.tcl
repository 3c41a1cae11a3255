# ============================================================================
# lib.tcl: floorplan, scan and layout helpers for every level
# ============================================================================

namespace eval flow {
    # Plain flops and their scan twins
    variable scan_twin {
        sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
        sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
        sg13g2_dfrbp_1  sg13g2_sdfrbp_1
        sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    }
}

# ----------------------------------------------------------------------------
# Units and grid
# ----------------------------------------------------------------------------
proc flow::block {} { return [ord::get_db_block] }

proc flow::dbu {} { return [[flow::block] getDbUnitsPerMicron] }

proc flow::um {value} { return [expr {double($value) / [flow::dbu]}] }

proc flow::to_dbu {value} { return [expr {round($value * [flow::dbu])}] }

proc flow::site {} {
    set rows [[flow::block] getRows]
    if {[llength $rows]} { return [[lindex $rows 0] getSite] }
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $::env(PLACE_SITE)]
        if {$site ne "NULL"} { return $site }
    }
    error "site $::env(PLACE_SITE) not found"
}

# Round down to the placement grid: site width in x, row height in y.
proc flow::snap_x {value} {
    set step [flow::um [[flow::site] getWidth]]
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc flow::snap_y {value} {
    set step [flow::um [[flow::site] getHeight]]
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc flow::up_x {value} {
    set step [flow::um [[flow::site] getWidth]]
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc flow::up_y {value} {
    set step [flow::um [[flow::site] getHeight]]
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# ----------------------------------------------------------------------------
# Design queries
# ----------------------------------------------------------------------------
proc flow::master_area {master} {
    return [expr {[flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
}

proc flow::is_buffer {master} {
    return [regexp {^sg13g2_(buf|dlygate)} [$master getName]]
}

proc flow::is_tie {master} {
    return [regexp {^sg13g2_tie(hi|lo)$} [$master getName]]
}

# Logic cells without buffers and ties, and the area that placement will
# need for them: every flop as its scan twin, and one tie cell for each pin
# that a tie drives, as the flow splits them.
proc flow::logic_cells {{pattern *}} {
    variable scan_twin
    set db    [ord::get_db]
    set count 0
    set area  0.0
    foreach inst [[flow::block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [flow::is_buffer $master]} continue
        if {![string match $pattern [$inst getName]]} continue
        if {[flow::is_tie $master]} {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
                set area [expr {$area + $loads * [flow::master_area $master]}]
            }
            continue
        }
        set name [$master getName]
        if {[dict exists $scan_twin $name]} {
            set master [$db findMaster [dict get $scan_twin $name]]
        }
        incr count
        set area [expr {$area + [flow::master_area $master]}]
    }
    return [list $count $area]
}

proc flow::macros {{pattern *}} {
    set found {}
    foreach inst [[flow::block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    return [lsort -command flow::by_name $found]
}

proc flow::by_name {a b} { return [string compare [$a getName] [$b getName]] }

proc flow::size {inst} {
    set master [$inst getMaster]
    return [list [flow::um [$master getWidth]] [flow::um [$master getHeight]]]
}

proc flow::core {} { return [flow::um_box [[flow::block] getCoreArea]] }

proc flow::set_outline {die core} {
    set ::env(DIE_AREA)  [join [lmap v $die  { format %.2f $v }]]
    set ::env(CORE_AREA) [join [lmap v $core { format %.2f $v }]]
    unset -nocomplain ::env(CORE_UTILIZATION)
    utl::info FLW 900 "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
}

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------
# Place a macro with its lower left corner at (x, y) in the given orientation,
# and keep standard cells out of a halo around it.
proc flow::place_macro {inst x y orient {halo ""}} {
    if {$halo eq ""} { set halo $::env(MACRO_HALO) }
    if {$orient ni {R0 MX}} { error "[$inst getName]: orientation $orient, only R0 and MX are allowed" }
    $inst setOrient $orient
    $inst setLocation [flow::to_dbu [flow::snap_x $x]] [flow::to_dbu [flow::snap_y $y]]
    $inst setPlacementStatus FIRM

    set box [$inst getBBox]
    set margin [flow::to_dbu $halo]
    set core [[flow::block] getCoreArea]
    set x0 [expr {max([$core xMin], [$box xMin] - $margin)}]
    set y0 [expr {max([$core yMin], [$box yMin] - $margin)}]
    set x1 [expr {min([$core xMax], [$box xMax] + $margin)}]
    set y1 [expr {min([$core yMax], [$box yMax] + $margin)}]
    odb::dbBlockage_create [flow::block] $x0 $y0 $x1 $y1 $inst
    utl::info FLW 901 [format "Macro %s at (%.2f, %.2f) %s, halo %.1f" \
        [$inst getName] [flow::um [$box xMin]] [flow::um [$box yMin]] $orient $halo]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Constrain pins to a stretch of one die edge, in microns along that edge.
proc flow::pins_on {side from to pins} {
    if {![llength $pins]} return
    set_io_pin_constraint -region $side:[expr {int(ceil($from))}]-[expr {int(floor($to))}] -pin_names $pins
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
proc flow::net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "NULL" }
    return [$iterm getNet]
}

proc flow::port_net {name} {
    set bterm [[flow::block] findBTerm $name]
    if {$bterm eq "NULL"} { error "port $name not found" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [flow::block] $name]
        $bterm connect $net
    }
    return $net
}

# The scan enable net: a port's own net, or the net on an instance pin (the
# scan_en pad's core side at the top).
proc flow::enable_net {} {
    set name $::env(SCAN_ENABLE)
    if {[string first / $name] < 0} { return [flow::port_net $name] }
    set iterm [[flow::block] findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "scan: no net on $name" }
    return [$iterm getNet]
}

proc flow::tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 1 }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [flow::is_tie [[$other getInst] getMaster]]} { return 1 }
    }
    return 0
}

# Drop a tie cell's output net from a pin, and the tie with its net once unused.
proc flow::untie {iterm} {
    set net [$iterm getNet]
    $iterm disconnect
    if {$net eq "NULL"} return
    set loads 0
    set ties {}
    foreach other [$net getITerms] {
        if {[flow::is_tie [[$other getInst] getMaster]]} { lappend ties [$other getInst] } else { incr loads }
    }
    if {!$loads && ![llength [$net getBTerms]]} {
        foreach tie $ties { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $net
    }
}

# Swap each plain flop for its scan twin with its test enable on the scan
# enable net, and open every clock gate whose test enable is tied. Runs ahead
# of the power grid, which scan replacement must not see.
proc flow::scan_replace {} {
    variable scan_twin
    set block [flow::block]
    set db [ord::get_db]
    set enable [flow::enable_net]
    set swapped 0
    set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $scan_twin $name]} continue
        if {[flow::excluded $inst $excluded]} continue
        set twin [$db findMaster [dict get $scan_twin $name]]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $inst_name]
        foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
        [$scan findITerm SCE] connect $enable
        incr swapped
    }

    set gates 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
        set sce [$inst findITerm SCE]
        if {![flow::tied $sce]} continue
        flow::untie $sce
        $sce connect $enable
        incr gates
    }
    utl::info FLW 910 "Scan: $swapped flops replaced, $gates tied clock gates opened by [$enable getName]"
}

# A flop that steers a clock stays out of the chains: shifting through it would
# switch the clock that shifts the chain.
proc flow::excluded {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

proc flow::scan_flops {} {
    set found {}
    foreach inst [[flow::block] getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} { lappend found $inst }
    }
    return $found
}

# A flop on an inverted clock captures on the falling edge.
proc flow::falling_edge {inst} {
    set net [flow::net_of $inst CLK]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

proc flow::matches_any {name patterns} {
    foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
    return 0
}

proc flow::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Stitch every scan flop into the chains by location: flops are cut into
# horizontal stripes of equal count, one per chain, and each stripe is walked
# left to right and back. Chain k ends on the port that SCAN_SINK names for it
# (scan_out[k]) and starts from scan_in[k]. Where SCAN_SOURCE names a block's
# output pin instead (timekeeping's scan_out[k] at the top), the chain starts
# from that pin's net and ends on the pins that net drove.
#
# Falling-edge flops go first in their chain, where a rising-edge flop never
# feeds them, so that each shift moves one place. No chain ends on a
# synchronizer's first stage, matched by name in avoid_last.
proc flow::scan_stitch {chains {avoid_last {}}} {
    set block [flow::block]
    set flops {}
    foreach inst [flow::scan_flops] { lappend flops [list {*}[flow::centre $inst] $inst] }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    if {$total < $chains} { error "scan: $total flops for $chains chains" }

    set lengths {}
    for {set k 0} {$k < $chains} {incr k} {
        set first [expr {$k * $total / $chains}]
        set last  [expr {($k + 1) * $total / $chains - 1}]
        set stripe [lsort -integer -index 0 [lrange $flops $first $last]]
        if {$k % 2} { set stripe [lreverse $stripe] }
        set falling {}
        set rising {}
        foreach entry $stripe {
            set inst [lindex $entry 2]
            if {[flow::falling_edge $inst]} { lappend falling $inst } else { lappend rising $inst }
        }
        set members [concat $falling $rising]

        for {set index [expr {[llength $members] - 1}]} {$index > [llength $falling]} {incr index -1} {
            if {![flow::matches_any [[lindex $members $index] getName] $avoid_last]} break
        }
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

        # Chain ends
        set sink_name [format $::env(SCAN_SINK) $k]
        set moved {}
        if {[info exists ::env(SCAN_SOURCE)] && $::env(SCAN_SOURCE) ne ""} {
            # The chain follows a hardened block's scan output, and that
            # output's loads move to the chain's end.
            set source_name [format $::env(SCAN_SOURCE) $k]
            set source [$block findITerm $source_name]
            if {$source eq "NULL" || [$source getNet] eq "NULL"} { error "scan: no net on $source_name" }
            set previous [$source getNet]
            foreach iterm [$previous getITerms] {
                if {$iterm ne $source && [$iterm isInputSignal]} { lappend moved $iterm }
            }
            if {![llength $moved]} { error "scan: $source_name drives nothing" }
            foreach iterm $moved { $iterm disconnect }
            set sink ""
        } elseif {[string first / $sink_name] >= 0} {
            set sink [$block findITerm $sink_name]
            if {$sink eq "NULL"} { error "scan: no pin $sink_name" }
            set previous [$sink getNet]
            if {$previous eq "NULL"} { error "scan: $sink_name has no driver to start chain $k from" }
            $sink disconnect
        } else {
            set sink [$block findBTerm $sink_name]
            if {$sink eq "NULL"} { error "scan: no port $sink_name" }
            set previous [flow::port_net scan_in\[$k\]]
            flow::release_port $sink
        }

        foreach inst $members {
            set scd [$inst findITerm SCD]
            flow::untie $scd
            $scd connect $previous
            set previous [flow::net_of $inst Q]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan_q]
                [$inst findITerm Q] connect $previous
            }
        }
        if {$sink ne ""} { $sink connect $previous }
        foreach iterm $moved { $iterm connect $previous }
        lappend lengths [llength $members]
    }
    utl::info FLW 911 "Scan: $chains chains stitched by location, lengths $lengths"
}

# Free an output port from its tie cell, keeping any net that still serves.
proc flow::release_port {bterm} {
    set net [$bterm getNet]
    $bterm disconnect
    if {$net eq "NULL"} return
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    if {![llength [$net getBTerms]] && [llength $drivers] <= 1} {
        foreach tie $drivers { if {[flow::is_tie [$tie getMaster]]} { odb::dbInst_destroy $tie } }
        odb::dbNet_destroy $net
    }
}

# ----------------------------------------------------------------------------
# Stage helpers
# ----------------------------------------------------------------------------
# Pins are placed with the macros, so that the floorplan and its checks see
# them; the placement stage places them again under the same constraints.
proc flow::place_pins {} {
    source [file join $::env(FLOW_ROOT) flow $::env(DESIGN_NAME) pins.tcl]
    ::place_pins -hor_layers $::env(PIN_LAYERS_H) -ver_layers $::env(PIN_LAYERS_V)
}

# The stock macro stage runs the macro placer after the placement script. With
# every macro placed by script it has nothing to do, and it fails on its own
# utilization estimate, so it is replaced for this session.
proc flow::skip_macro_placer {} {
    foreach inst [flow::macros] {
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} { error "[$inst getName] is not placed" }
    }
    proc ::rtl_macro_placer {args} { utl::info FLW 903 "Every macro placed by script, macro placer skipped" }
}

proc flow::um_box {box} {
    return [list [flow::um [$box xMin]] [flow::um [$box yMin]] [flow::um [$box xMax]] [flow::um [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Buffers at pins
# ----------------------------------------------------------------------------
# Insert a buffer between a pin and the rest of its net. For an output pin
# (driver) the buffer takes the pin's net and its loads; for an input pin the
# pin alone moves behind the buffer. The short net between pin and buffer is
# kept from later repair, so that the buffer stays the pin's first load or
# last driver. Returns the buffer.
proc flow::buffer_pin {iterm master name x y} {
    set block [flow::block]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set short [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $short
    if {[$iterm isOutputSignal]} {
        [$buffer findITerm A] connect $short
        [$buffer findITerm X] connect $net
    } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $short
    }
    $short setDoNotTouch 1
    $buffer setLocation [flow::to_dbu [flow::snap_x [flow::um $x]]] [flow::to_dbu [flow::snap_y [flow::um $y]]]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# The first load of every SRAM output stands at the macro's pin edge, just
# outside the keep-out, so that the output sees a short net whatever the
# placer does with the logic behind it.
proc flow::buffer_sram_outputs {} {
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set count 0
    foreach inst [[flow::block] getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        set macro [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [$iterm isSpecial]} continue
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            # Pins lie on the bottom edge, or the top one for a mirrored macro.
            if {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax]} {
                set y [expr {[$macro yMin] - [flow::to_dbu 5.0]}]
            } else {
                set y [expr {[$macro yMax] + [flow::to_dbu 1.0]}]
            }
            set name "sram_out_[string map {/ _ [ _ ] _} [$inst getName]]_[string map {[ _ ] _} [[$iterm getMTerm] getName]]"
            flow::buffer_pin $iterm $master $name $x $y
            incr count
        }
    }
    utl::info FLW 950 "SRAM outputs given a first load at the pin edge: $count"
}

# Scan chains are stitched after the flow buffers its ports, so a chain end can
# meet a flop directly. Such a port gets a buffer of its own beside it. The
# port keeps its net, whose name other tools expect to be the port's; the logic
# moves to a new net behind the buffer.
proc flow::buffer_direct_ports {} {
    set block [flow::block]
    set port_buffer [[ord::get_db] findMaster sg13g2_buf_4]
    set buffered 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set direct 0
        foreach iterm [$net getITerms] {
            if {![flow::is_buffer [[$iterm getInst] getMaster]]} { set direct 1 }
        }
        if {!$direct} continue
        set name [string map {[ _ ] _} [$bterm getName]]
        set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
        set inner_net [odb::dbNet_create $block port_inner_$name]
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        foreach iterm [$net getITerms] {
            if {$input == [$iterm isInputSignal]} { $iterm disconnect; $iterm connect $inner_net }
        }
        if {$input} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $inner_net
        } else {
            [$buffer findITerm A] connect $inner_net
            [$buffer findITerm X] connect $net
        }
        set box [$bterm getBBox]
        set core [[flow::block] getCoreArea]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [flow::to_dbu 5.0])}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [flow::to_dbu 5.0])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr buffered
    }
    utl::info FLW 943 "Ports given a buffer after stitching: $buffered"
}

# ----------------------------------------------------------------------------
# Clock fanout and clock-pin slew
# ----------------------------------------------------------------------------
# The tree builder can leave a gated clock's first buffer with sixteen loads,
# over the library's fanout limit of 8, and a leaf with one far sink. Such a
# buffer is cloned on the same input, and the clone takes the loads of one
# half of its span. A clock gate with a slow sink gets a buffer after it. Needs
# parasitics for the slews.
proc flow::worst_load_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [list [$net getName]]]] {
        if {[get_property $pin direction] ne "input"} continue
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    return $worst
}

# A name suffix that neither the instance nor the net has taken yet, for a
# second round of splitting
proc flow::free_suffix {inst_name net_name stem} {
    set block [flow::block]
    set suffix $stem
    for {set index 1} {[$block findInst ${inst_name}_$suffix] ne "NULL" || [$block findNet ${net_name}_$suffix] ne "NULL"} {incr index} {
        set suffix ${stem}_$index
    }
    return $suffix
}

proc flow::split_clock_fanout {{clock_slew 0.17} {max_fanout 8}} {
    set block [flow::block]
    set cloned 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {$driver eq "" || [llength $loads] < 2} continue
        if {[llength $loads] <= $max_fanout && [flow::worst_load_slew $net] <= $clock_slew} continue
        set source [$driver getInst]
        if {![flow::is_buffer [$source getMaster]]} {
            # A clock gate drives its loads through a buffer of its own at their centre.
            if {![string match *lgcp* [[$source getMaster] getName]]} {
                utl::warn FLW 941 "[$net getName]: [llength $loads] clock loads behind [[$source getMaster] getName], not split"
                continue
            }
            set suffix [flow::free_suffix [$source getName] [$net getName] clock_buffer]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "[$source getName]_$suffix"]
            set gate_net [odb::dbNet_create $block "[$net getName]_$suffix"]
            $gate_net setSigType CLOCK
            $driver disconnect
            $driver connect $gate_net
            [$buffer findITerm A] connect $gate_net
            [$buffer findITerm X] connect $net
            set x 0
            set y 0
            foreach iterm $loads {
                lassign [[$iterm getInst] getLocation] load_x load_y
                incr x $load_x
                incr y $load_y
            }
            $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
            $buffer setPlacementStatus PLACED
            incr cloned
            continue
        }
        set input_net ""
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
        }
        set ordered [lsort -command {apply {{a b} {
            expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
        }}} $loads]
        set half [lrange $ordered [expr {[llength $ordered] / 2}] end]
        set suffix [flow::free_suffix [$source getName] [$net getName] clone]
        set clone [odb::dbInst_create $block [$source getMaster] "[$source getName]_$suffix"]
        set clone_net [odb::dbNet_create $block "[$net getName]_$suffix"]
        $clone_net setSigType CLOCK
        foreach iterm [$clone getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $input_net } elseif {[$iterm isOutputSignal]} { $iterm connect $clone_net }
        }
        set x 0
        set y 0
        foreach iterm $half {
            $iterm disconnect
            $iterm connect $clone_net
            lassign [[$iterm getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        $clone setLocation [expr {$x / [llength $half]}] [expr {$y / [llength $half]}]
        $clone setPlacementStatus PLACED
        incr cloned
    }
    utl::info FLW 940 "Clock nets split for fanout or slew: $cloned"
    global_connect
    return $cloned
}

# A point outside a block, beyond its nearest edge to one of its pins
proc flow::outside_point {inst iterm distance} {
    set outline [$inst getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set reach [flow::to_dbu $distance]
    set edges [list \
        [expr {$x - [$outline xMin]}] west [expr {[$outline xMax] - $x}] east \
        [expr {$y - [$outline yMin]}] south [expr {[$outline yMax] - $y}] north]
    switch [lindex [lsort -stride 2 -integer -index 0 $edges] 1] {
        west  { set x [expr {[$outline xMin] - $reach}] }
        east  { set x [expr {[$outline xMax] + $reach}] }
        south { set y [expr {[$outline yMin] - $reach}] }
        north { set y [expr {[$outline yMax] + $reach}] }
    }
    return [list $x $y]
}

proc flow::in_core {x y} {
    set core [[flow::block] getCoreArea]
    return [expr {$x >= [$core xMin] && $x <= [$core xMax] && $y >= [$core yMin] && $y <= [$core yMax]}]
}

# The nearest point of the core to a point, in database units
proc flow::into_core {x y} {
    set core [[flow::block] getCoreArea]
    set margin [flow::to_dbu 5.0]
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
    return [list $x $y]
}

# ----------------------------------------------------------------------------
# Macro straps
# ----------------------------------------------------------------------------
# Supply pin extents of a macro across its straps, in um from its lower
# edge, as {net {from to} ...}: VDD for power pins, VSS for ground pins
proc flow::macro_supply_pins {master_name layer} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no macro $master_name" }
    set pins {}
    foreach mterm [$master getMTerms] {
        switch [$mterm getSigType] {
            POWER   { set net VDD }
            GROUND  { set net VSS }
            default { continue }
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
                lappend pins [list $net [flow::um [$box yMin]] [flow::um [$box yMax]]]
            }
        }
    }
    if {![llength $pins]} { error "$master_name: no supply pins on $layer" }
    return $pins
}

# The strap offset nearest the wanted one at which every strap of a macro
# grid (ground strap centred at the offset above the macro's lower edge,
# power strap half a pitch above it) lies inside each pin of its own net
# that it touches, by at least the margin
proc flow::macro_strap_offset {master_name layer pitch width wanted {margin 0.3}} {
    set pins [flow::macro_supply_pins $master_name $layer]
    set height [flow::um [[[ord::get_db] findMaster $master_name] getHeight]]
    set candidates {}
    for {set step 0} {$step < round($pitch / 0.01)} {incr step} {
        set offset [expr {$step * 0.01}]
        lappend candidates [list [expr {abs($offset - $wanted)}] $offset]
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        set offset [lindex $candidate 1]
        set clean 1
        for {set centre [expr {$offset - $pitch}]} {$centre < $height + $pitch && $clean} {set centre [expr {$centre + $pitch / 2.0}]} {
            set net [expr {round(($centre - $offset) / ($pitch / 2.0)) % 2 ? "VDD" : "VSS"}]
            set low  [expr {$centre - $width / 2.0}]
            set high [expr {$centre + $width / 2.0}]
            foreach pin $pins {
                lassign $pin pin_net from to
                if {$pin_net ne $net} continue
                set apart  [expr {$high <= $from - $margin || $low >= $to + $margin}]
                set inside [expr {$low >= $from + $margin && $high <= $to - $margin}]
                if {!$apart && !$inside} { set clean 0; break }
            }
        }
        if {$clean} {
            utl::info FLW 964 [format "%s: Metal5 straps at offset %.2f um clear every pin end" $master_name $offset]
            return $offset
        }
    }
    error "$master_name: no strap offset clears every supply pin end"
}

# ----------------------------------------------------------------------------
# Antenna diodes at a level's edges and at SRAM inputs
# ----------------------------------------------------------------------------
# The router's antenna check sees neither the metal and gates inside a
# hardened block or an SRAM, nor that a driver outside a partition joins a
# net only through upper metal. On the chip's GDS, where both are seen, two
# nets from the top into forwarding's inputs stood at 668 and 535 times their
# gate area on Metal2 and a top FIFO address at 241 on Metal3, against 200: a
# driver or diode protects a gate only from the layer that joins it. A diode
# therefore stands beside each gate that a partition input drives and beside
# each SRAM input, where the route joins it on the lowest layers.

# A diode on a net at a spot, legalized later. A pin buffer's short net is
# kept from repair, not from its diode.
proc flow::add_antenna_diode {net x y stem} {
    set block [flow::block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    variable diodes
    if {![info exists diodes]} { set diodes 0 }
    while {[$block findInst ${stem}_$diodes] ne "NULL"} { incr diodes }
    set inst [odb::dbInst_create $block $master ${stem}_$diodes]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $kept
    $inst setLocation [flow::to_dbu [flow::snap_x [flow::um $x]]] [flow::to_dbu [flow::snap_y [flow::um $y]]]
    $inst setPlacementStatus PLACED
    return $inst
}

# Nets of one kind: data, clock or all. Clock nets get their diodes once the
# tree stands, so that no diode hangs on a clock net that the tree replaces.
proc flow::net_kind_is {net kind} {
    switch $kind {
        data    { return [expr {[$net getSigType] ni {POWER GROUND CLOCK}}] }
        clock   { return [expr {[$net getSigType] eq "CLOCK"}] }
        default { return [expr {[$net getSigType] ni {POWER GROUND}}] }
    }
}

# A diode beside each gate that an input port of the level drives
proc flow::diodes_at_input_ports {kind} {
    set added 0
    foreach bterm [[flow::block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] ||
            ![flow::net_kind_is $net $kind]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match CORE* [[$inst getMaster] getType]]} continue
            lassign [$inst getLocation] x y
            flow::add_antenna_diode $net $x $y port_antenna
            incr added
        }
    }
    utl::info FLW 980 "Antenna diodes beside the gates of input ports, $kind nets: $added"
    return $added
}

# A diode beside each SRAM input, in the rows of the macro's halo next to its
# pin edge but 4 um clear of it, locked there: outside the halo they crowded forwarding's band
# between its dedup window macros, and its global route overflowed 10,925
# gcells. Each diode takes the free site nearest its pin in the first or
# second such row, within 6 um, and the halo's blockage is cut
# around it; where there is none, it goes just outside the halo and is
# legalized. An input that a tie cell drives is left
# out: the tie's own diffusion stands on the net.
proc flow::halo_rows {macro} {
    set box [$macro getBBox]
    set pins_below 1
    foreach iterm [$macro getITerms] {
        if {[$iterm isSpecial] || [$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
        set pin [$iterm getBBox]
        set pins_below [expr {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]}]
        break
    }
    set halo [flow::to_dbu $::env(MACRO_HALO)]
    # A diode's n-well must stand 1.8 um of p-well from the SRAM's own wells
    # of another net (NW.b1): in the row 2.18 um from forwarding's message log
    # macros, 66 diodes broke that rule, so a row keeps 4 um from the macro.
    set clear [flow::to_dbu 4.0]
    set rows {}
    foreach row [[flow::block] getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] > [$box xMin] || [$rbox xMax] < [$box xMax]} continue
        if {$pins_below} {
            set gap [expr {[$box yMin] - [$rbox yMax]}]
            if {$gap < $clear || [$rbox yMin] < [$box yMin] - $halo} continue
        } else {
            set gap [expr {[$rbox yMin] - [$box yMax]}]
            if {$gap < $clear || [$rbox yMax] > [$box yMax] + $halo} continue
        }
        lappend rows [list $gap $row]
    }
    return [lmap entry [lrange [lsort -integer -index 0 $rows] 0 1] { lindex $entry 1 }]
}

# Sites of a row already taken, as a sorted list of {from to} in dbu
proc flow::row_taken {row} {
    set rbox [$row getBBox]
    set taken {}
    foreach inst [[flow::block] getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
        set box [$inst getBBox]
        if {[$box yMax] <= [$rbox yMin] || [$box yMin] >= [$rbox yMax]} continue
        if {[$box xMax] <= [$rbox xMin] || [$box xMin] >= [$rbox xMax]} continue
        lappend taken [list [$box xMin] [$box xMax]]
    }
    return [lsort -integer -index 0 $taken]
}

proc flow::free_at {taken from to} {
    foreach span $taken {
        lassign $span a b
        if {$a < $to && $b > $from} { return 0 }
    }
    return 1
}

# The free site nearest a wanted x within a reach, in the first of the given
# rows that has one, as {row x}, or {} where there is none
proc flow::halo_site {rows takenvar want width reach} {
    upvar $takenvar taken
    foreach row $rows {
        set origin [[$row getBBox] xMin]
        set end [[$row getBBox] xMax]
        set step [[$row getSite] getWidth]
        set base [expr {$origin + round(double($want - $origin) / $step) * $step}]
        for {set k 0} {$k * $step <= $reach} {incr k} {
            foreach x [lsort -unique [list [expr {$base - $k * $step}] [expr {$base + $k * $step}]]] {
                if {$x < $origin || $x + $width > $end} continue
                if {[flow::free_at $taken($row) $x [expr {$x + $width}]]} { return [list $row $x] }
            }
        }
    }
    return {}
}

# A macro's halo blockage, cut around the diodes locked inside it, so that
# the legalizer sees their sites free and keeps every other cell out. The
# halo is rebuilt from its outline each time: rows of the diodes' rows hold
# a blockage between each two diodes, the rest of the halo one blockage.
proc flow::cut_halo {macro} {
    set block [flow::block]
    set halo {}
    foreach blockage [$block getBlockages] {
        if {[$blockage getInstance] ne $macro} continue
        set box [$blockage getBBox]
        if {$halo eq ""} {
            set halo [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $halo x0 y0 x1 y1
            set halo [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        odb::dbBlockage_destroy $blockage
    }
    if {$halo eq ""} { error "[$macro getName]: no halo blockage" }
    lassign $halo x0 y0 x1 y1
    set macro_box [$macro getBBox]
    # the diodes inside the halo, by row
    foreach inst [$block getInsts] {
        if {![string match sram_antenna_* [$inst getName]] || [$inst getPlacementStatus] ne "LOCKED"} continue
        set box [$inst getBBox]
        if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} continue
        lappend rows([list [$box yMin] [$box yMax]]) [list [$box xMin] [$box xMax]]
    }
    # bands of rows with diodes, from bottom to top, and the spans between
    set bands [lsort -integer -index 0 [array names rows]]
    set y $y0
    foreach band $bands {
        lassign $band low high
        if {$low > $y} { odb::dbBlockage_create $block $x0 $y $x1 $low $macro }
        set x $x0
        foreach span [lsort -integer -index 0 $rows($band)] {
            lassign $span a b
            if {$a > $x} { odb::dbBlockage_create $block $x $low $a $high $macro }
            set x [expr {max($x, $b)}]
        }
        if {$x < $x1} { odb::dbBlockage_create $block $x $low $x1 $high $macro }
        set y $high
    }
    if {$y < $y1} { odb::dbBlockage_create $block $x0 $y $x1 $y1 $macro }
}

proc flow::diodes_at_sram_inputs {kind} {
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set width [$master getWidth]
    set reach [flow::to_dbu 6.0]
    set added 0
    set outside 0
    set tied 0
    foreach inst [flow::macros] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        set rows [flow::halo_rows $inst]
        foreach row $rows { set taken($row) [flow::row_taken $row] }
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$iterm isSpecial] ||
                ![flow::net_kind_is $net $kind]} continue
            set driven_by_tie 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [flow::is_tie [[$other getInst] getMaster]]} { set driven_by_tie 1 }
            }
            if {$driven_by_tie} { incr tied; continue }
            set pin [$iterm getBBox]
            lappend pins [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $iterm]
        }
        foreach entry [lsort -integer -index 0 $pins] {
            lassign $entry centre iterm
            set net [$iterm getNet]
            set site [flow::halo_site $rows taken [expr {$centre - $width / 2}] $width $reach]
            if {$site ne ""} {
                lassign $site row x
                set diode [flow::add_antenna_diode $net 0 0 sram_antenna]
                $diode setOrient [$row getOrient]
                $diode setLocation $x [[$row getBBox] yMin]
                $diode setPlacementStatus LOCKED
                lappend taken($row) [list $x [expr {$x + $width}]]
            } else {
                lassign [flow::outside_point $inst $iterm [expr {$::env(MACRO_HALO) + 2.0}]] x y
                lassign [flow::into_core $x $y] x y
                flow::add_antenna_diode $net $x $y sram_antenna
                incr outside
            }
            incr added
        }
        array unset taken
        flow::cut_halo $inst
    }
    utl::info FLW 981 "Antenna diodes beside SRAM inputs, $kind nets: $added, $outside of them outside the halo, and $tied inputs tied"
    return $added
}

# Legalization of the diodes. Where the default search finds no site for
# one, it is tried again with a wider search.
proc flow::legalize_diodes {} {
    if {[catch {detailed_placement} message]} {
        utl::warn FLW 982 "detailed placement failed ($message), retried with a wider search"
        detailed_placement -max_displacement {3000 800}
    }
    check_placement -verbose
}

# ----------------------------------------------------------------------------
# Diodes after a repair
# ----------------------------------------------------------------------------
# A repair that puts a buffer between a port or an SRAM and its gate leaves
# the diode on the old net: at forwarding's clock tree stage 103 of 129 port
# diodes stood more than 20 um from every gate of their port, after hold
# buffers had taken the ports' loads, and their wires across the western
# column overflowed its global route by 1,125 gcells (run antenna-1). After
# each repair, therefore:
# - each gate that an input port drives gets a diode within 20 um of it, and
#   a port diode beside no gate of its port is removed;
# - at the top, each partition input pin and each gate that a partition
#   output drives does the same with the partition diodes, once they stand;
# - an SRAM diode whose net no longer reaches an SRAM input is joined to the
#   net of the input that it was placed for, one or more buffers on.
# Diodes that are added stand at their gate and are legalized with the
# repair's cells. Returns the number of diodes added, removed or joined anew.
proc flow::near_point {inst point reach} {
    lassign [$inst getLocation] x y
    lassign $point px py
    return [expr {abs($x - $px) + abs($y - $py) <= $reach}]
}

proc flow::diode_insts {net stem} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && [string match ${stem}_* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Gives each point of a net one diode of the stem within reach: the diodes
# that no point claims are removed, and a point without one gets a new diode.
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
    foreach inst $free { odb::dbInst_destroy $inst }
    foreach point $missing {
        lassign $point x y
        flow::add_antenna_diode $net $x $y $stem
    }
    return [expr {[llength $free] + [llength $missing]}]
}

# Origins of the core gates with an input on the net, diodes left out
proc flow::gate_points {net {skip ""}} {
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $skip || ![$iterm isInputSignal] || ![string match CORE* [[$inst getMaster] getType]] ||
            [[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
        lappend points [$inst getLocation]
    }
    return $points
}

proc flow::sram_inputs {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc flow::follow_diodes {} {
    set block [flow::block]
    set reach [flow::to_dbu 20.0]
    set changed 0
    # Port diodes, on the nets that carry them
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} continue
        if {![llength [flow::diode_insts $net port_antenna]]} continue
        incr changed [flow::cover_points $net port_antenna [flow::gate_points $net] $reach]
    }
    # Partition diodes at the top, once they stand
    set partitions [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] &&
        ![string match RM_IHPSG13_* [[$inst getMaster] getName]] ? $inst : [continue]} }]
    set standing 0
    foreach inst [$block getInsts] {
        if {[string match partition_antenna_* [$inst getName]]} { set standing 1; break }
    }
    if {$standing} {
        set points [dict create]
        foreach partition $partitions {
            foreach iterm [$partition getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND}} continue
                if {![dict exists $points $net]} { dict set points $net {} }
                if {[$iterm isInputSignal]} {
                    set box [$iterm getBBox]
                    dict lappend points $net [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                } elseif {[$iterm isOutputSignal]} {
                    dict lappend points $net {*}[flow::gate_points $net $partition]
                }
            }
        }
        dict for {net list} $points {
            incr changed [flow::cover_points $net partition_antenna [lsort -unique $list] $reach]
        }
    }
    # SRAM diodes cut off by a buffer
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || ![string match sram_antenna_* [$inst getName]]} continue
        set diode_iterm [$inst findITerm A]
        set net [$diode_iterm getNet]
        if {$net eq "NULL" || [llength [flow::sram_inputs $net]]} continue
        set nets [list $net]
        set target ""
        for {set depth 0} {$depth < 4 && $target eq ""} {incr depth} {
            set next {}
            foreach from $nets {
                foreach iterm [$from getITerms] {
                    set gate [$iterm getInst]
                    if {![$iterm isInputSignal] || ![flow::is_buffer [$gate getMaster]]} continue
                    set out [flow::net_of $gate X]
                    if {$out eq "NULL"} continue
                    set pins [flow::sram_inputs $out]
                    if {[llength $pins] > [llength [flow::diode_insts $out sram_antenna]]} { set target $out; break }
                    lappend next $out
                }
                if {$target ne ""} break
            }
            set nets $next
        }
        if {$target eq ""} continue
        $diode_iterm disconnect
        set kept [$target isDoNotTouch]
        $target setDoNotTouch 0
        $diode_iterm connect $target
        $target setDoNotTouch $kept
        incr changed
    }
    utl::info FLW 986 "Antenna diodes added, removed or joined anew after the repair: $changed"
    return $changed
}
