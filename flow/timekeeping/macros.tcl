# ============================================================================
# macros.tcl: timekeeping delay sample macro
# ============================================================================

source $::env(FLOW_COMMON)/lib.tcl

lassign [flow::core] core_x0 core_y0 core_x1 core_y1
set found [flow::macros *u_delay_ram*]
if {[llength $found] != 1} { error "timekeeping: *u_delay_ram* matches [llength $found] macros" }

flow::place_macro [lindex $found 0] $core_x0 $core_y0 MX

flow::place_pins
flow::skip_macro_placer
