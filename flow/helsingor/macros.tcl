# ============================================================================
# macros.tcl: partitions and FIFOs in the top's core
# ============================================================================
# Timekeeping sits at the bottom, next to the clock, SPI and PPS pads, and
# forwarding at the top, both against the west strip. The RX FIFO faces
# forwarding from the west end of the middle band and the TX FIFO faces
# timekeeping from its east end. The strips beside the pads stay open for
# the link ports' cells.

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
set band_bottom [expr {[flow::um [[$timekeeping getBBox] yMax]] + $gap}]
set band_top    [expr {[flow::um [[$forwarding getBBox] yMin]] - $gap}]
set logic [expr {(($band_top - $band_bottom) - 2 * $fifo_height - $halo) / 2.0}]
flow::place_macro $rx_fifo [expr {$west + $halo}] [expr {$band_top - $logic - $fifo_height}] MX
flow::place_macro $tx_fifo [expr {$east - $halo - $fifo_width}] [expr {$band_bottom + $logic}] R0

flow::skip_macro_placer
