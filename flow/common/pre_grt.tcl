# ============================================================================
# pre_grt.tcl: a partition's antenna diodes before global routing
# ============================================================================
# The chip's route joins a partition's input pins through metal that the
# partition's own antenna check cannot see, so each gate behind an input port
# gets a diode beside it, and so does each SRAM input (flow/common/lib.tcl).
# Data nets got theirs after global placement; clock nets get theirs here,
# beside the gates of the built trees.

source $::env(FLOW_COMMON)/lib.tcl

flow::diodes_at_input_ports [expr {$::env(PORT_DIODES_AT) eq "route" ? "all" : "clock"}]
flow::diodes_at_sram_inputs clock
global_connect
flow::legalize_diodes

# The repairs after global route legalize their cells: the diodes that a
# repair cut off from their gates follow them first (flow/common/lib.tcl).
if {[info commands ::flow_place_after_repair] eq ""} {
    rename ::detailed_placement ::flow_place_after_repair
    proc ::detailed_placement {args} {
        flow::follow_diodes
        ::flow_place_after_repair {*}$args
    }
}

# Each incremental round of global route becomes a whole route where the
# level asks for it.
if {[info exists ::env(WHOLE_ROUTE)] && $::env(WHOLE_ROUTE)} {
    source $::env(FLOW_COMMON)/whole_route.tcl
}
