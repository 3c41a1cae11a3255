# ============================================================================
# post_global_place.tcl: top scan stitching and partition pin buffers
# ============================================================================

source $::env(FLOW_COMMON)/post_global_place.tcl

# ----------------------------------------------------------------------------
# Partition pin buffers
# ----------------------------------------------------------------------------
# The partitions are timed with a short net on every output. A buffer at
# each output pin, just outside the block's halo, keeps that promise, and the
# top's long nets get drivers that repair sees. A buffer at every input too
# crowded forwarding's 252 pins, which share 230 um of its bottom edge, until
# global route overflowed there.
set block [flow::block]
set master [[ord::get_db] findMaster sg13g2_buf_4]
set count 0
set facing_pads 0
foreach name {u_forwarding u_timekeeping} {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getMTerm] getName] eq "clk_core"} continue
        # Inputs are driven by top cells, whose nets repair sees already.
        if {![$iterm isOutputSignal]} continue
        lassign [flow::outside_point $inst $iterm [expr {$::env(BLOCK_HALO) + 2.0}]] x y
        # A pin on an edge that lies against the core's edge faces the pad
        # ring directly, and there is no row beside it.
        if {![flow::in_core $x $y]} {
            incr facing_pads
            continue
        }
        set pin_name [string map {[ _ ] _} [[$iterm getMTerm] getName]]
        flow::buffer_pin $iterm $master ${name}_pin_$pin_name $x $y
        incr count
    }
}
utl::info FLW 952 "Partition outputs given a buffer at the pin: $count, facing the pad ring: $facing_pads"
global_connect
estimate_parasitics -placement
