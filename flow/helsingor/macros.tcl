# ============================================================================
# macros.tcl: partitions and FIFOs in the top's core
# ============================================================================
# Timekeeping sits at the bottom, next to the clock, SPI and PPS pads, and
# forwarding at the top, both against the west strip. Both FIFOs stand at the
# east end of the middle band. The strips beside the pads stay open for the
# link ports' cells.

source $::env(FLOW_COMMON)/lib.tcl
source $::env(FLOW_ROOT)/flow/helsingor/regions.tcl

set halo $::env(MACRO_HALO)
set gap  $::env(BLOCK_HALO)
lassign [flow::core] core_x0 core_y0 core_x1 core_y1
lassign [flow::top_regions [expr {$core_y1 - $core_y0}]] width height strip_west strip_east middle

set forwarding  [flow::one_macro u_forwarding]
set timekeeping [flow::one_macro u_timekeeping]
set rx_fifo     [flow::one_macro *u_rx_fifo_ram*]
set tx_fifo     [flow::one_macro *u_tx_fifo_ram*]
lassign [flow::size $forwarding]  forwarding_width  forwarding_height
lassign [flow::size $timekeeping] timekeeping_width timekeeping_height
lassign [flow::size $rx_fifo]     fifo_width        fifo_height

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set west [expr {$core_x0 + $strip_west}]
set east [expr {$core_x1 - $strip_east}]
flow::place_macro $forwarding  [expr {$west + $gap}] [expr {$core_y1 - $gap - $forwarding_height}] R0 $gap
flow::place_macro $timekeeping [expr {$west + $gap}] [expr {$core_y0 + $gap}] R0 $gap

# ----------------------------------------------------------------------------
# FIFOs in the middle band
# ----------------------------------------------------------------------------
# Both FIFOs stand near the band's east end, the RX FIFO against forwarding's
# bottom edge east of its pins and the TX FIFO below it, both with their pins
# facing down. No cell then sits between a FIFO and a partition, so no unit
# is split by a macro: with the FIFOs in the middle of the band, a unit's
# cells lay above and below a macro, and its nets detoured round the macro's
# ends (GRT caps of 0.15 to 0.29 pF against 0.07 to 0.13 pF placed, run
# close-1). The channel between the FIFOs takes the RX FIFO's pins and opens
# west into the band; the strip below the TX FIFO takes its pins and
# timekeeping's, whose pins span its whole top edge.
set fifo_halo $gap
set channel   110.0
# East of the stack, a channel joins the cells beside forwarding's east side
# to the strip below the TX FIFO. With the stack 20 um from the core's edge,
# global route overflowed by over a thousand gcells around the RX FIFO's east
# end (run close-2).
set east_channel 100.0
set band_bottom [expr {[flow::um [[$timekeeping getBBox] yMax]] + $gap}]
set band_top    [expr {[flow::um [[$forwarding getBBox] yMin]] - $gap}]
set fifo_x [expr {$core_x1 - $east_channel - $fifo_width}]
set forwarding_pins_east 0.0
foreach iterm [$forwarding getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set forwarding_pins_east [expr {max($forwarding_pins_east, [flow::um [[$iterm getBBox] xMax]])}]
}
if {$fifo_x - $fifo_halo < $forwarding_pins_east} {
    error "helsingor: the RX FIFO at x $fifo_x would cover forwarding's pins"
}
set rx_y [expr {$band_top - $fifo_height}]
set tx_y [expr {$rx_y - $channel - $fifo_height}]
if {$tx_y - $fifo_halo - $band_bottom < 100.0} {
    error [format "helsingor: %.1f um left below the TX FIFO" [expr {$tx_y - $fifo_halo - $band_bottom}]]
}
flow::place_macro $rx_fifo $fifo_x $rx_y R0 $fifo_halo
flow::place_macro $tx_fifo $fifo_x $tx_y R0 $fifo_halo

flow::skip_macro_placer
