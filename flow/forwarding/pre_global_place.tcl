# ============================================================================
# pre_global_place.tcl: room kept free in the corner behind the pins
# ============================================================================
# Forwarding's pins leave the west column's bottom edge, and global placement
# packs the cells behind them to 81% of the sites west of x = 100 um and
# south of y = 150 um; the clock tree and the hold buffers then took that
# corner to 95%. Diodes beside its gates, and the antenna repair's own,
# found no site there: one placed in that corner stood up to 195 um off, and
# the repair's diodes mended none of the 60 nets that broke the rule (run
# antenna-1). Soft blockages in upright strips, 4 um in every 20 um, keep a
# fifth of the corner free during global placement only; they are taken away after it
# (flow/forwarding/post_global_place.tcl), so that the tree's and the
# repairs' cells and the diodes are legalized beside their gates. With
# strips of 3 um in every 20 um the corner held 70% of its sites after
# placement and 88% after the tree, against 81% and 95% without (run
# antenna-1).
source $::env(FLOW_COMMON)/lib.tcl

set strip_width 4.0
set strip_pitch 20.0
lassign [flow::core] core_x0 core_y0 core_x1 core_y1
lassign [flow::size [lindex [flow::macros] 0]] macro_width macro_height
set column_end [expr {[flow::snap_x [expr {$core_x1 - $macro_width}]] - $::env(MACRO_HALO)}]
set corner_top [expr {$core_y0 + $macro_height + $::env(MACRO_HALO)}]
set strips 0
for {set x [expr {$core_x0 + $strip_pitch / 2}]} {$x + $strip_width <= $column_end} {set x [expr {$x + $strip_pitch}]} {
    set blockage [odb::dbBlockage_create [flow::block] [flow::to_dbu [flow::snap_x $x]] [flow::to_dbu $core_y0] \
        [flow::to_dbu [flow::snap_x [expr {$x + $strip_width}]]] [flow::to_dbu $corner_top]]
    $blockage setSoft
    incr strips
}
utl::info FLW 989 [format "%d soft strips of %.1f um every %.1f um kept free west of x = %.1f um, south of y = %.1f um, during global placement" \
    $strips $strip_width $strip_pitch $column_end $corner_top]
