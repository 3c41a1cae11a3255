# ============================================================================
# regions.tcl: sizes of the top's core regions
# ============================================================================

# Width and height of the core, the strip widths and the middle band height,
# from the partitions' and FIFOs' outlines and the synthesized cell area. With
# a core height given, the strips are sized for that height.
proc flow::top_regions {{core_height ""}} {
    set halo  $::env(MACRO_HALO)
    set gap   $::env(BLOCK_HALO)
    set usage $::env(TARGET_UTILIZATION)

    set forwarding  [flow::one_macro u_forwarding]
    set timekeeping [flow::one_macro u_timekeeping]
    lassign [flow::size $forwarding]  forwarding_width  forwarding_height
    lassign [flow::size $timekeeping] timekeeping_width timekeeping_height
    lassign [flow::size [flow::one_macro *u_rx_fifo_ram*]] fifo_width fifo_height

    lassign [flow::logic_cells]                   all_cells  all_area
    lassign [flow::logic_cells $::env(STRIP_WEST)] west_cells west_area
    lassign [flow::logic_cells $::env(STRIP_EAST)] east_cells east_area
    set middle_area [expr {$all_area - $west_area - $east_area}]

    # Middle band: its logic beside and between the FIFOs and their halos
    set interior [expr {max($forwarding_width, $timekeeping_width, $fifo_width + 2 * $halo) + 2 * $gap}]
    set fifo_blocked [expr {2 * ($fifo_width + 2 * $halo) * ($fifo_height + 2 * $halo)}]
    set middle [expr {max(($middle_area / $usage + $fifo_blocked) / $interior,
                          2 * $fifo_height + 5 * $halo + 2 * $gap)}]
    set height [expr {$forwarding_height + $timekeeping_height + $middle + 2 * $gap}]
    if {$core_height ne ""} { set height $core_height }

    # Strips along the pads, at least wide enough for a halo on each side
    set strip_west [expr {max(2 * $halo, $west_area / $usage / $height)}]
    set strip_east [expr {max(2 * $halo, $east_area / $usage / $height)}]
    set width [expr {$strip_west + $interior + $strip_east}]

    utl::info FLW 904 [format "helsingor: %d logic cells, %.0f um2 (west %.0f, east %.0f), middle band %.1f um" \
        $all_cells $all_area $west_area $east_area $middle]
    return [list $width $height [flow::up_x $strip_west] [flow::up_x $strip_east] $middle]
}

proc flow::one_macro {pattern} {
    set found [flow::macros $pattern]
    if {[llength $found] != 1} { error "helsingor: $pattern matches [llength $found] macros" }
    return [lindex $found 0]
}
