# ============================================================================
# floorplan.tcl: timekeeping outline from its macro and synthesized area
# ============================================================================
# The delay sample macro sits in the south-west corner with its pins facing
# north into the logic. The core takes the placeable area at the target
# utilization plus the macro and its halo, at the configured aspect ratio.

source $::env(FLOW_COMMON)/lib.tcl

set macros [flow::macros]
if {[llength $macros] != 1} { error "timekeeping: expected 1 macro, found [llength $macros]" }
lassign [flow::size [lindex $macros 0]] macro_width macro_height
set halo $::env(MACRO_HALO)

lassign [flow::logic_cells] cells area
set placeable [expr {$area / $::env(TARGET_UTILIZATION)}]
set blocked   [expr {($macro_width + $halo) * ($macro_height + $halo)}]
set aspect    $::env(CORE_ASPECT_RATIO)

set width  [flow::up_x [expr {max(sqrt(($placeable + $blocked) / $aspect), $macro_width + 2 * $halo)}]]
set height [flow::up_y [expr {($placeable + $blocked) / $width}]]

set margin_x [flow::up_x $::env(CORE_MARGIN)]
set margin_y [flow::up_y $::env(CORE_MARGIN)]
flow::set_outline \
    [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
    [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
utl::info FLW 902 [format "timekeeping: %d logic cells, %.0f um2" $cells $area]
