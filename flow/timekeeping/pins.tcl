# ============================================================================
# pins.tcl: timekeeping pins, board outputs south and the rest north
# ============================================================================
# The board outputs go to the south pads, east of the macro and its halo.

source $::env(FLOW_COMMON)/lib.tcl

lassign [flow::core] core_x0 core_y0 core_x1 core_y1
lassign [flow::size [lindex [flow::macros] 0]] macro_width macro_height
set board {pps holdover irq}

set others {}
foreach bterm [[flow::block] getBTerms] {
    if {[$bterm getName] ni $board} { lappend others [$bterm getName] }
}
flow::pins_on top    $core_x0 $core_x1 $others
flow::pins_on bottom [expr {$core_x0 + $macro_width + $::env(MACRO_HALO)}] $core_x1 $board
