# ============================================================================
# area.tcl: core outline and cell areas of one database
# ============================================================================
# openroad -exit -no_init checks/utilization/area.tcl with AREA_ODB and AREA_OUT set

read_db $::env(AREA_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "area: $::env(AREA_ODB) holds no block" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um_box {box} {
    global dbu
    format "%.4f %.4f %.4f %.4f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

set out [open $::env(AREA_OUT) w]
puts $out "design [$block getName]"
puts $out "die [um_box [$block getDieArea]]"
puts $out "core [um_box [$block getCoreArea]]"

# instances by master
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists count($name)]} {
        set count($name) 0
        set kind($name) [$master getType]
        set area($name) [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
    incr count($name)
    if {[$master getType] eq "BLOCK"} { puts $out "block [$inst getName] $name [$inst getPlacementStatus]" }
}
foreach name [lsort [array names count]] {
    puts $out [format "master %s %s %d %.4f" $name $kind($name) $count($name) $area($name)]
}
puts $out "end"
close $out
