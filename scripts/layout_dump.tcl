# ============================================================================
# layout_dump.tcl: instance boxes of a level for its layout picture
# ============================================================================
# openroad -exit -no_init scripts/layout_dump.tcl with LAYOUT_ODB and LAYOUT_BOXES set

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LAYOUT_BOXES) w]

proc box_um {box} {
    global dbu
    return [format "%.2f %.2f %.2f %.2f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

puts $out "die_area [box_um [$block getDieArea]]"
puts $out "core_area [box_um [$block getCoreArea]]"

# instances by kind
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [$master getType]
    if {[string match "CORE*" $class] && [string match "*fill*" [$master getName]]} { continue }
    puts $out "[string tolower $class] [box_um [$inst getBBox]]"
}
close $out
