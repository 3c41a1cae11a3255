# ============================================================================
# power_grid.tcl: supply currents, voltages and grid shapes of a level
# ============================================================================
# openroad -exit -no_init checks/power_em/power_grid.tcl, run from the project root,
# with GRID_ODB, GRID_OUT, GRID_NETS and GRID_VOLTS set. GRID_POWER is one of
# estimate (GRID_LIBS and GRID_SDC read), workload (GRID_INSTANCES read) or none.

set out_dir $::env(GRID_OUT)
set mode $::env(GRID_POWER)

# ----------------------------------------------------------------------------
# Design and power
# ----------------------------------------------------------------------------
if {$mode eq "estimate"} {
    foreach lib $::env(GRID_LIBS) { read_liberty $lib }
}
read_db $::env(GRID_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "power_grid: $::env(GRID_ODB) holds no block" }

if {$mode eq "estimate"} {
    read_sdc $::env(GRID_SDC)
    report_power
}

# Each named instance draws exactly this power, in place of what Liberty gives.
set given {}
if {$mode eq "workload"} {
    set stream [open $::env(GRID_INSTANCES)]
    gets $stream
    while {[gets $stream line] >= 0} {
        set fields [split $line \t]
        dict set given [lindex $fields 0] [lindex $fields 5]
    }
    close $stream
}
foreach {name watts} $::env(GRID_BLOCKS) { dict set given $name $watts }

set assigned 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $given $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $given $name]
        incr assigned
    }
}
puts "GRID assigned $assigned of [dict size $given]"

# ----------------------------------------------------------------------------
# Static analysis per net
# ----------------------------------------------------------------------------
foreach net_name $::env(GRID_NETS) {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "power_grid: no net $net_name" }
    set volts [expr {[$net getSigType] eq "GROUND" ? 0.0 : $::env(GRID_VOLTS)}]
    set_pdnsim_net_voltage -net $net_name -voltage $volts
}
if {$mode ne "none"} {
    foreach net_name $::env(GRID_NETS) {
        analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv \
            -enable_em -em_outfile $out_dir/$net_name.current.csv
    }
}

# ----------------------------------------------------------------------------
# Shapes of the supply nets
# ----------------------------------------------------------------------------
# Boxes are in database units. Instance pins are given for pads and macros,
# whose own metal the solver also passes current through.
set shapes [open $out_dir/shapes.txt w]
puts $shapes "units [$block getDbUnitsPerMicron]"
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

foreach net_name $::env(GRID_NETS) {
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
