# ============================================================================
# post_global_place.tcl: scan chains stitched by placed location, buffers at
# SRAM outputs and at chain-end ports
# ============================================================================

source $::env(FLOW_COMMON)/lib.tcl
source $::env(FLOW_COMMON)/spares.tcl

flow::scan_stitch $::env(SCAN_CHAINS) $::env(SCAN_AVOID_LAST)
flow::buffer_sram_outputs
if {!$::env(DONT_BUFFER_PORTS)} { flow::buffer_direct_ports }

# Spare clusters
if {[string first / $::env(SPARE_CLOCK)] >= 0} {
    set spare_clock [flow::net_of [[flow::block] findInst [file dirname $::env(SPARE_CLOCK)]] [file tail $::env(SPARE_CLOCK)]]
} else {
    set spare_clock [flow::port_net $::env(SPARE_CLOCK)]
}
if {$spare_clock eq "NULL"} { error "spares: no clock net at $::env(SPARE_CLOCK)" }
flow::place_spares $spare_clock
global_connect
estimate_parasitics -placement
