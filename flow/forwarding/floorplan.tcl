# ============================================================================
# floorplan.tcl: forwarding outline from macros and synthesized area
# ============================================================================
# The four window and log macros stack at the east edge in two facing pairs,
# each pair's pin edges toward a shared logic band. A west column takes the
# remaining logic, the vertical wiring and every partition pin on its bottom
# edge. The column width brings the placeable area to the target utilization.

source $::env(FLOW_COMMON)/lib.tcl

set macros [flow::macros]
if {[llength $macros] != 4} { error "forwarding: expected 4 macros, found [llength $macros]" }
lassign [flow::size [lindex $macros 0]] macro_width macro_height
set halo $::env(MACRO_HALO)

lassign [flow::logic_cells] cells area
set placeable [expr {$area / $::env(TARGET_UTILIZATION)}]

# Each band holds its pair's pin registers between the two halos.
set band   $halo
set height [expr {4 * $macro_height + 2 * (2 * $halo + $band) + $halo}]
set height [flow::up_y $height]

# Pins leave the west column's bottom edge on two vertical layers, two tracks
# apart, with a quarter spare for the placer's corner keep-out.
set pins [llength [[flow::block] getBTerms]]
set column_for_pins [expr {1.25 * $pins * 2 * 0.48 / 2}]
set column_for_area [expr {($placeable - 2 * $band * $macro_width) / $height}]
set column [flow::up_x [expr {max($column_for_pins, $column_for_area, 2 * $halo)}]]
set width  [flow::up_x [expr {$column + $halo + $macro_width}]]

set margin_x [flow::up_x $::env(CORE_MARGIN)]
set margin_y [flow::up_y $::env(CORE_MARGIN)]
flow::set_outline \
    [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
    [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
utl::info FLW 902 [format "forwarding: %d logic cells, %.0f um2, west column %.1f um" $cells $area $column]
