# ============================================================================
# pins.tcl: forwarding pins on the west column's bottom edge
# ============================================================================

source $::env(FLOW_COMMON)/lib.tcl

lassign [flow::core] core_x0 core_y0 core_x1 core_y1
lassign [flow::size [lindex [flow::macros] 0]] macro_width macro_height
set column_end [expr {[flow::snap_x [expr {$core_x1 - $macro_width}]] - $::env(MACRO_HALO)}]

flow::pins_on bottom $core_x0 $column_end [lmap bterm [[flow::block] getBTerms] { $bterm getName }]
