# ============================================================================
# post_global_place.tcl: scan chains stitched by placed location, buffers at
# SRAM outputs and at chain-end ports, antenna diodes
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

# Antenna diodes beside the gates of the input ports and beside the SRAM
# inputs, on data nets; the placement's legalization keeps them beside their
# gates. Clock nets get theirs before global routing, once the trees stand,
# and so do all of a level's port diodes where PORT_DIODES_AT is "route".
if {$::env(PORT_DIODES_AT) eq "placement"} { flow::diodes_at_input_ports data }
flow::diodes_at_sram_inputs data
global_connect
estimate_parasitics -placement
