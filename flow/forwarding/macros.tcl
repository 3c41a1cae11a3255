# ============================================================================
# macros.tcl: forwarding macro stack, two facing pairs
# ============================================================================
# From the bottom: window nominal (MX, pins up), window redundant (R0, pins
# down), then log low (MX) and log high (R0) alike. Every position follows
# from the core outline and the macro sizes.

source $::env(FLOW_COMMON)/lib.tcl

set halo $::env(MACRO_HALO)
lassign [flow::core] core_x0 core_y0 core_x1 core_y1

set order {
    *u_window_ram_nominal*   MX
    *u_window_ram_redundant* R0
    *u_log_ram_low*          MX
    *u_log_ram_high*         R0
}
set stack {}
foreach {pattern orient} $order {
    set found [flow::macros $pattern]
    if {[llength $found] != 1} { error "forwarding: $pattern matches [llength $found] macros" }
    lappend stack [lindex $found 0] $orient
}

# The two bands split what the macros and the gap between the pairs leave.
lassign [flow::size [lindex $stack 0]] macro_width macro_height
set band [expr {(($core_y1 - $core_y0) - 4 * $macro_height - $halo) / 2.0}]
set x [flow::snap_x [expr {$core_x1 - $macro_width}]]
set y [list \
    $core_y0 \
    [expr {$core_y0 + $macro_height + $band}] \
    [expr {$core_y0 + 2 * $macro_height + $band + $halo}] \
    [expr {$core_y1 - $macro_height}]]

foreach {inst orient} $stack position $y {
    flow::place_macro $inst $x $position $orient
}
flow::place_pins
flow::skip_macro_placer
