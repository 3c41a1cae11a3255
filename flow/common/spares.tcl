# ============================================================================
# spares.tcl: spare cell clusters for metal-only changes
# ============================================================================

namespace eval flow {
    # Two rows of a cluster, west to east
    variable spare_rows {
        {tiehi_0 sg13g2_tiehi  nand2_0 sg13g2_nand2_2 nand2_1 sg13g2_nand2_2
         tielo_0 sg13g2_tielo  inv_0 sg13g2_inv_2 inv_1 sg13g2_inv_2
         nor2_0 sg13g2_nor2_2 nor2_1 sg13g2_nor2_2 a21oi_0 sg13g2_a21oi_2
         antenna_0 sg13g2_antennanp antenna_1 sg13g2_antennanp}
        {tielo_1 sg13g2_tielo  o21ai_0 sg13g2_o21ai_1 mux2_0 sg13g2_mux2_2
         xor2_0 sg13g2_xor2_1 tielo_2 sg13g2_tielo  buf_0 sg13g2_buf_4
         delay_0 sg13g2_dlygate4sd3_1 delay_1 sg13g2_dlygate4sd3_1 flop_0 sg13g2_dfrbp_1}
    }
}

# ----------------------------------------------------------------------------
# Free stretches of the rows
# ----------------------------------------------------------------------------
# Rows already end at macros. Fixed cells and hard blockages (macro halos)
# cut them further.
proc flow::spare_row_spans {{keep_pins 1}} {
    set block [flow::block]
    set obstacles {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || ![$inst isFixed]} continue
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # The rows in front of a macro's signal pins stay free for the buffers
    # and hold cells that the last repairs put at those pins. With clusters
    # on the halo's edge there, forwarding's repairs found no site nearer
    # than 295 um and its route did not converge (run spares-1).
    set keep_out [flow::to_dbu $::env(SPARE_PIN_KEEPOUT)]
    foreach inst [$block getInsts] {
        if {!$keep_pins || ![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            set pin [$iterm getBBox]
            lappend obstacles [list [expr {[$pin xMin] - $keep_out}] [expr {[$pin yMin] - $keep_out}] \
                [expr {[$pin xMax] + $keep_out}] [expr {[$pin yMax] + $keep_out}]]
        }
    }

    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set spans [list [list [$box xMin] [$box xMax]]]
        foreach obstacle $obstacles {
            lassign $obstacle left bottom right top
            if {$top <= [$box yMin] || $bottom >= [$box yMax]} continue
            set cut {}
            foreach span $spans {
                lassign $span x0 x1
                if {$right <= $x0 || $left >= $x1} {
                    lappend cut $span
                    continue
                }
                if {$left > $x0} { lappend cut [list $x0 $left] }
                if {$right < $x1} { lappend cut [list $right $x1] }
            }
            set spans $cut
        }
        lappend rows [list [$box yMin] [$box yMax] [$row getOrient] [$box xMin] $spans]
    }

    # Rows cut by macros share a height
    set merged {}
    foreach row [lsort -integer -index 0 $rows] {
        if {[llength $merged] && [lindex $merged end 0] == [lindex $row 0]} {
            set last [lindex $merged end]
            lset merged end 3 [expr {min([lindex $last 3], [lindex $row 3])}]
            lset merged end 4 [lsort -integer -index 0 [concat [lindex $last 4] [lindex $row 4]]]
        } else {
            lappend merged $row
        }
    }
    return $merged
}

proc flow::spans_overlap {first second} {
    set common {}
    foreach a $first {
        foreach b $second {
            set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
            set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$x1 > $x0} { lappend common [list $x0 $x1] }
        }
    }
    return $common
}

# The free place for a cluster of two rows nearest to a point, as
# {distance x row_index}, or {} within the search radius
proc flow::spare_site_near {rows x y width radius} {
    set site [flow::dbu_site_width]
    set best {}
    for {set index 0} {$index < [llength $rows] - 1} {incr index} {
        set low  [lindex $rows $index]
        set high [lindex $rows [expr {$index + 1}]]
        if {[lindex $high 0] != [lindex $low 1]} continue
        set dy [expr {abs(([lindex $low 0] + [lindex $high 1]) / 2.0 - $y)}]
        if {$dy > $radius} continue
        foreach span [flow::spans_overlap [lindex $low 4] [lindex $high 4]] {
            lassign $span x0 x1
            if {$x1 - $x0 < $width} continue
            set origin [lindex $low 3]
            set left [expr {min(max($x - $width / 2.0, $x0), $x1 - $width)}]
            set left [expr {$origin + int(ceil(($left - $origin) / double($site))) * $site}]
            if {$left + $width > $x1} { set left [expr {$left - $site}] }
            if {$left < $x0} continue
            set distance [expr {hypot($left + $width / 2.0 - $x, $dy)}]
            if {$distance > $radius} continue
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $left $index] }
        }
    }
    return $best
}

proc flow::dbu_site_width {} { return [[flow::site] getWidth] }

# Mark a cluster's place as taken in the row list
proc flow::spare_take {rows index left width} {
    foreach row_index [list $index [expr {$index + 1}]] {
        set row [lindex $rows $row_index]
        set spans {}
        foreach span [lindex $row 4] {
            lassign $span x0 x1
            if {$x1 <= $left || $x0 >= $left + $width} {
                lappend spans $span
                continue
            }
            if {$x0 < $left} { lappend spans [list $x0 $left] }
            if {$x1 > $left + $width} { lappend spans [list [expr {$left + $width}] $x1] }
        }
        lset rows $row_index 4 $spans
    }
    return $rows
}

# ----------------------------------------------------------------------------
# One cluster
# ----------------------------------------------------------------------------
proc flow::spare_cluster {number rows index left clock_net} {
    variable spare_rows
    set block  [flow::block]
    set db     [ord::get_db]
    set prefix [format spare_c%03d $number]
    set cells  {}

    foreach contents $spare_rows row_index [list $index [expr {$index + 1}]] {
        lassign [lindex $rows $row_index] y0 y1 orient
        set x $left
        foreach {name master_name} $contents {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "spares: no cell $master_name" }
            set inst [odb::dbInst_create $block $master ${prefix}_$name]
            $inst setOrient $orient
            $inst setLocation $x $y0
            $inst setPlacementStatus LOCKED
            dict set cells $name $inst
            set x [expr {$x + [$master getWidth]}]
        }
    }

    # Ties: the high one holds the NAND inputs, the low ones eight inputs each
    set ties {}
    foreach name {tiehi_0 tielo_0 tielo_1 tielo_2} {
        set inst [dict get $cells $name]
        set net [odb::dbNet_create $block ${prefix}_${name}_net]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        dict set ties $name $net
    }
    set low_nets [list [dict get $ties tielo_0] [dict get $ties tielo_1] [dict get $ties tielo_2]]
    set low_loads 0
    dict for {name inst} $cells {
        if {[string match tie* $name]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {[string match flop_* $name] && $pin eq "CLK"} {
                $iterm connect $clock_net
            } elseif {[string match nand2_* $name]} {
                $iterm connect [dict get $ties tiehi_0]
            } else {
                set net [lindex $low_nets [expr {$low_loads / 8}]]
                if {$net eq ""} { error "spares: $prefix needs more than three low ties" }
                $iterm connect $net
                incr low_loads
            }
        }
    }

    set power  [$block findNet VDD]
    set ground [$block findNet VSS]
    dict for {name inst} $cells {
        foreach iterm [$inst getITerms] {
            switch [$iterm getSigType] {
                POWER  { $iterm connect $power }
                GROUND { $iterm connect $ground }
            }
        }
    }

    # Repair, resizing and the ECO leave the cluster as placed, and global
    # connection skips it from now on, so its supplies are joined first. The flop stays
    # free for the tree builder, which stops on a dont_touch sink.
    dict for {name inst} $cells {
        if {![string match flop_* $name]} { $inst setDoNotTouch 1 }
    }
    dict for {name net} $ties { $net setDoNotTouch 1 }
    return [dict values $cells]
}

# ----------------------------------------------------------------------------
# Clusters on a regular pattern
# ----------------------------------------------------------------------------
# The pattern's pitch over the whole core gives the clusters about the share
# of the standard cell area that SPARE_SHARE asks, and is never more than
# SPARE_PITCH_MAX. Points on macros and their halos find no row. Any free
# row left farther than SPARE_REACH from every cluster then gets a cluster
# of its own near it.
proc flow::place_spares {clock_net} {
    variable spare_rows
    set block [flow::block]
    set share [expr {$::env(SPARE_SHARE)}]
    set reach [flow::to_dbu $::env(SPARE_REACH)]
    set margin [flow::to_dbu $::env(SPARE_REACH_MARGIN)]

    set width 0
    set cluster_area 0.0
    foreach contents $spare_rows {
        set row_width 0
        foreach {name master_name} $contents {
            set master [[ord::get_db] findMaster $master_name]
            incr row_width [$master getWidth]
            set cluster_area [expr {$cluster_area + [flow::master_area $master]}]
        }
        set width [expr {max($width, $row_width)}]
    }

    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$inst isFixed]} continue
        set cell_area [expr {$cell_area + [flow::master_area $master]}]
    }

    # Every free stretch of row is sampled, those in front of macro pins
    # too, since legalization can still move any cell to any of them.
    set rows [flow::spare_row_spans]
    set all_rows [flow::spare_row_spans 0]
    set step [flow::to_dbu 20.0]
    set centres {}
    for {set index 0} {$index < [llength $all_rows]} {incr index 5} {
        lassign [lindex $all_rows $index] y0 y1 orient origin spans
        foreach span $spans {
            lassign $span x0 x1
            for {set x $x0} {$x <= $x1} {incr x $step} { lappend centres [list $x $y0] }
            lappend centres [list $x1 $y0]
        }
    }
    set free_area 0.0
    foreach row $rows {
        foreach span [lindex $row 4] {
            set free_area [expr {$free_area + [flow::um [expr {[lindex $span 1] - [lindex $span 0]}]] *
                                              [flow::um [expr {[lindex $row 1] - [lindex $row 0]}]]}]
        }
    }
    lassign [flow::um_box [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
    set wanted [expr {max(1, round($share * $cell_area / $cluster_area))}]
    set pitch [expr {min(sqrt(($core_x1 - $core_x0) * ($core_y1 - $core_y0) / $wanted), $::env(SPARE_PITCH_MAX))}]
    set pitch_dbu [flow::to_dbu $pitch]
    utl::info FLW 960 [format "Spares: %.0f um2 of standard cells, %.0f um2 free, %d clusters wanted, pitch %.1f um" \
        $cell_area $free_area $wanted $pitch]

    # Regular pattern over the core, where it finds free rows
    set columns [expr {max(1, round(($core_x1 - $core_x0) / $pitch))}]
    set lines   [expr {max(1, round(($core_y1 - $core_y0) / $pitch))}]
    set step_x  [expr {($core_x1 - $core_x0) / $columns}]
    set step_y  [expr {($core_y1 - $core_y0) / $lines}]
    set clusters {}
    set number 0
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [flow::to_dbu [expr {$core_x0 + ($column + 0.5) * $step_x}]]
            set y [flow::to_dbu [expr {$core_y0 + ($line + 0.5) * $step_y}]]
            set found [flow::spare_site_near $rows $x $y $width [expr {$pitch_dbu / 2}]]
            if {$found eq ""} continue
            lassign $found distance left index
            flow::spare_cluster $number $rows $index $left $clock_net
            set rows [flow::spare_take $rows $index $left $width]
            lappend clusters [list [expr {$left + $width / 2}] [lindex $rows [expr {$index + 1}] 0]]
            incr number
        }
    }
    set regular $number

    # Free rows beyond reach
    for {set round 0} {$round < 200} {incr round} {
        set farthest -1
        set far_point {}
        foreach point $centres {
            lassign $point x y
            set nearest 1e18
            foreach cluster $clusters {
                set nearest [expr {min($nearest, hypot($x - [lindex $cluster 0], $y - [lindex $cluster 1]))}]
            }
            if {$nearest > $farthest} {
                set farthest $nearest
                set far_point $point
            }
        }
        if {$farthest <= $reach - $margin} break
        set found [flow::spare_site_near $rows {*}$far_point $width $reach]
        if {$found eq ""} { error "spares: no place for a cluster within reach of ([join [lmap v $far_point { flow::um $v }] {, }]) um" }
        lassign $found distance left index
        flow::spare_cluster $number $rows $index $left $clock_net
        set rows [flow::spare_take $rows $index $left $width]
        lappend clusters [list [expr {$left + $width / 2}] [lindex $rows [expr {$index + 1}] 0]]
        incr number
    }
    utl::info FLW 961 [format "Spares: %d clusters, %d on the pattern, %d added for reach; farthest free row %.1f um from a cluster" \
        $number $regular [expr {$number - $regular}] [flow::um $farthest]]
    utl::info FLW 962 [format "Spares: %.0f um2, %.2f%% of the placed standard cell area" \
        [expr {$number * $cluster_area}] [expr {100.0 * $number * $cluster_area / $cell_area}]]
    return $number
}

# Spare flops join the tree as sinks and are held once it stands.
proc flow::hold_spare_flops {} {
    set count 0
    foreach inst [[flow::block] getInsts] {
        if {![string match spare_c*_flop_* [$inst getName]]} continue
        $inst setDoNotTouch 1
        incr count
    }
    return $count
}
