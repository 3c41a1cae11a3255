# ============================================================================
# power_grid.tcl: supply currents, feed points and grid shapes of a level
# ============================================================================

set out_dir $::env(GRID_OUT)
set nets $::env(GRID_NETS)

proc um {value} { return [expr {$value / double($::units)}] }

# Highest routing layer of a net's own wires, which the solver feeds.
proc top_layer {net} {
    set best ""
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {$best eq "" || [$layer getRoutingLevel] > [$best getRoutingLevel]} { set best $layer }
        }
    }
    if {$best eq ""} { error "power_grid: [$net getName] has no wires" }
    return $best
}

# ----------------------------------------------------------------------------
# Vectorless estimate
# ----------------------------------------------------------------------------
# The solver adds Liberty's power to the power set on an instance, so the
# estimate is written out here and the grid is solved in a run without Liberty.
if {$::env(GRID_TASK) eq "estimate"} {
    foreach lib $::env(GRID_LIBS) { read_liberty $lib }
    read_db $::env(GRID_ODB)
    read_sdc $::env(GRID_SDC)
    report_power
    set scene [sta::cmd_scene]
    set stream [open $out_dir/estimate.tsv w]
    puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set sta_inst [sta::find_instance $name]
        if {$sta_inst eq "NULL" || $sta_inst eq ""} { error "power_grid: the timer has no instance $name" }
        puts $stream [join [list [string map {\\ {}} $name] [[$inst getMaster] getName] \
                                {*}[sta::instance_power $sta_inst $scene]] \t]
    }
    close $stream
    puts "GRID estimated"
    exit
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_db $::env(GRID_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "power_grid: $::env(GRID_ODB) holds no block" }
set units [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# ----------------------------------------------------------------------------
# Power of each instance
# ----------------------------------------------------------------------------
set given {}
set stream [open $::env(GRID_INSTANCES)]
gets $stream
while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    dict set given [lindex $fields 0] [lindex $fields 5]
}
close $stream
set blocks {}
foreach {name watts} $::env(GRID_BLOCKS) {
    dict set given $name $watts
    lappend blocks $name
}

# Every instance gets its power set, zero included. The pads' power is left
# out, because Liberty does not split it between VDD and IOVDD and their
# drivers are supplied from IOVDD.
set loads [open $out_dir/loads.txt w]
set found 0
set sums {}
set left_out 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set kind [[$inst getMaster] getType]
    set watts 0.0
    if {[dict exists $given $name]} {
        set watts [dict get $given $name]
        incr found
    }
    if {[string match PAD* $kind] || $kind eq "COVER"} {
        set left_out [expr {$left_out + $watts}]
        psm::set_inst_power $inst $scene 0.0
        continue
    }
    psm::set_inst_power $inst $scene $watts
    if {$watts <= 0} continue
    set group [expr {$name in $blocks ? "blocks" : ($kind eq "BLOCK" ? "macros" : "cells")}]
    set on {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} { lappend on [[$term getNet] getName] }
    }
    foreach net_name $nets {
        if {$net_name ni $on} {
            puts $loads "unfed $net_name $name $watts"
            continue
        }
        set key "$net_name $group"
        if {![dict exists $sums $key]} { dict set sums $key 0.0 }
        dict set sums $key [expr {[dict get $sums $key] + $watts}]
    }
}
dict for {key watts} $sums {
    puts $loads "load $key $watts"
}
puts $loads "leftout pads $left_out"
puts $loads "given [dict size $given] found $found"
close $loads

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# Supply pads feed the top through their bond pads. A partition is fed where
# the top's straps cross its pins, taken from the top's own layout or else
# from the top's strap rule.
set feeds {}
set feed_layers {}
set supply_pads {}
foreach {net_name master} $::env(GRID_PADS) { lappend supply_pads [list $net_name $master] }
foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "power_grid: no net $net_name" }
    set layer [top_layer $net]
    dict set feed_layers $net_name [$layer getName]
    set bond_pads {}
    foreach term [$net getITerms] {
        if {[[[$term getInst] getMaster] getType] eq "COVER"} { lappend bond_pads [$term getInst] }
    }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[list $net_name [[$inst getMaster] getName]] ni $supply_pads} continue
        # The bond pad beside the pad cell is where the current enters.
        set pad [$inst getBBox]
        set found {}
        foreach bond $bond_pads {
            set box [$bond getBBox]
            if {[$box xMin] <= [$pad xMax] && [$box xMax] >= [$pad xMin] &&
                [$box yMin] <= [$pad yMax] && [$box yMax] >= [$pad yMin]} { lappend found $box }
        }
        if {[llength $found] != 1} { error "power_grid: pad [$inst getName] has [llength $found] bond pads on $net_name" }
        set box [lindex $found 0]
        lappend feeds [list $net_name pad [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
                           [expr {([$box yMin] + [$box yMax]) / 2}] [expr {min([$box getDX], [$box getDY])}]]
    }
}

set pads_found [expr {[llength $feeds] > 0}]
if {!$pads_found && $::env(GRID_TOP) ne ""} {
    set top_db [odb::dbDatabase_create]
    odb::read_db $top_db $::env(GRID_TOP)
    set top_block [[$top_db getChip] getBlock]
    set inst [$top_block findInst $::env(GRID_INSTANCE)]
    if {$inst eq "NULL"} { error "power_grid: no instance $::env(GRID_INSTANCE) in $::env(GRID_TOP)" }
    set master [$inst getMaster]
    set die [$block getDieArea]
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        error "power_grid: $::env(GRID_INSTANCE) in $::env(GRID_TOP) is not the size of this layout"
    }
    if {[$inst getOrient] ne "R0"} { error "power_grid: $::env(GRID_INSTANCE) is placed [$inst getOrient], not R0" }
    lassign [$inst getOrigin] origin_x origin_y
    set bbox [$inst getBBox]
    foreach net_name $nets {
        set layer [dict get $feed_layers $net_name]
        set pins {}
        foreach port [[$block findNet $net_name] getBTerms] {
            foreach pin [$port getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] eq $layer} { lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
                }
            }
        }
        foreach wire [[$top_block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                if {[[$via getBottomLayer] getName] ne $layer} continue
                if {[$box xMin] < [$bbox xMin] || [$box xMax] > [$bbox xMax] ||
                    [$box yMin] < [$bbox yMin] || [$box yMax] > [$bbox yMax]} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2 - $origin_x}]
                set y [expr {([$box yMin] + [$box yMax]) / 2 - $origin_y}]
                set landed 0
                foreach pin $pins {
                    lassign $pin x0 y0 x1 y1
                    if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} { set landed 1 }
                }
                if {!$landed} { error "power_grid: a $net_name via of the top at ($x, $y) misses the partition's pins" }
                lappend feeds [list $net_name crossing [[$via getTopLayer] getName] $x $y \
                                   [expr {min([$box getDX], [$box getDY])}]]
            }
        }
    }
    odb::dbDatabase_destroy $top_db
} elseif {!$pads_found && $::env(GRID_STRAPS) ne ""} {
    # Where the top's straps fall over the partition is not known, so they
    # start at the offset from the partition's own origin.
    lassign $::env(GRID_STRAPS) strap_layer strap_width strap_pitch strap_offset
    set pitch [expr {round($strap_pitch * $units)}]
    set index 0
    foreach net_name $nets {
        set layer [dict get $feed_layers $net_name]
        set start [expr {round(($strap_offset + $strap_width / 2.0 + $index * $strap_pitch / 2.0) * $units)}]
        foreach port [[$block findNet $net_name] getBTerms] {
            foreach pin [$port getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] ne $layer} continue
                    set vertical [expr {[$box getDY] > [$box getDX]}]
                    set low [expr {$vertical ? [$box yMin] : [$box xMin]}]
                    set high [expr {$vertical ? [$box yMax] : [$box xMax]}]
                    set across [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
                    for {set along $start} {$along <= $high} {incr along $pitch} {
                        if {$along < $low} continue
                        lassign [expr {$vertical ? [list $across $along] : [list $along $across]}] x y
                        lappend feeds [list $net_name assumed $strap_layer $x $y \
                                           [expr {min(round($strap_width * $units), min([$box getDX], [$box getDY]))}]]
                    }
                }
            }
        }
        incr index
    }
}

set feeds [lsort -unique $feeds]
foreach net_name $nets {
    set stream [open $out_dir/$net_name.feeds.csv w]
    set volts [expr {[[$block findNet $net_name] getSigType] eq "GROUND" ? 0.0 : $::env(GRID_VOLTS)}]
    set count 0
    foreach feed $feeds {
        lassign $feed feed_net kind name x y size
        if {$feed_net ne $net_name} continue
        puts $stream "[um $x], [um $y], [um $size], $volts"
        incr count
    }
    close $stream
    # The solver crashes on an empty feed list.
    if {$count == 0} { error "power_grid: no feed point for $net_name" }
}

# ----------------------------------------------------------------------------
# Static analysis per net
# ----------------------------------------------------------------------------
set tech [ord::get_db_tech]
foreach {layer_name ohms} $::env(GRID_OHMS) {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "power_grid: the database has no layer $layer_name" }
    $layer setResistance $ohms
}
foreach net_name $nets {
    set volts [expr {[[$block findNet $net_name] getSigType] eq "GROUND" ? 0.0 : $::env(GRID_VOLTS)}]
    set_pdnsim_net_voltage -net $net_name -voltage $volts
}
foreach net_name $nets {
    analyze_power_grid -net $net_name -vsrc $out_dir/$net_name.feeds.csv \
        -voltage_file $out_dir/$net_name.voltage.csv -enable_em -em_outfile $out_dir/$net_name.current.csv
}

# ----------------------------------------------------------------------------
# Shapes of the supply nets
# ----------------------------------------------------------------------------
# Boxes are in database units. Instance pins are given for pads and macros,
# whose own metal the solver also passes current through.
set shapes [open $out_dir/shapes.txt w]
puts $shapes "units $units"
set die [$block getDieArea]
puts $shapes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

proc cuts_of {via} {
    set count 0
    set cut ""
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
            incr count
            set cut [[$box getTechLayer] getName]
        }
    }
    return [list $cut $count]
}

foreach net_name $nets {
    set net [$block findNet $net_name]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                lassign [cuts_of $via] cut count
                puts $shapes "via $net_name [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cut $count\
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                # The solver runs current through a via's landing metal between stacked cuts.
                lassign [$box getViaXY] x y
                foreach part [$via getBoxes] {
                    if {[[$part getTechLayer] getType] ne "ROUTING"} continue
                    puts $shapes "viametal $net_name [[$part getTechLayer] getName] [expr {$x + [$part xMin]}]\
                        [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]"
                }
            } else {
                puts $shapes "wire $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                puts $shapes "port $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        set kind [[$inst getMaster] getType]
        if {![string match PAD* $kind] && $kind ni {BLOCK COVER}} continue
        foreach shape [$term getGeometries] {
            lassign $shape layer rect
            puts $shapes "instpin $net_name [$inst getName] $kind [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
        }
    }
    puts $shapes "feedlayer $net_name [dict get $feed_layers $net_name]"
}
foreach feed $feeds {
    puts $shapes "feed [join $feed]"
}

# pads and bond pads
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match PAD* [$master getType]] || [$master getType] eq "COVER"} {
        set box [$inst getBBox]
        puts $shapes "pad [$inst getName] [$master getName] [$master getType] [$inst getOrient]\
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "PAD_POWER" || [$master getName] in $masters} continue
    lappend masters [$master getName]
    puts $shapes "padmaster [$master getName] [$master getWidth] [$master getHeight]"
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} continue
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                if {[$box isVia]} continue
                puts $shapes "padpin [$master getName] [$term getName] [[$box getTechLayer] getName]\
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}
puts $shapes "end"
close $shapes
puts "GRID done"
