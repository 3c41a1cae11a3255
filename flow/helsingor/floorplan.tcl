# ============================================================================
# floorplan.tcl: die and core from the pads and synthesized area
# ============================================================================
# The core holds, from the bottom: timekeeping, the middle band with both
# FIFOs, and forwarding, between a west strip for the ingress port and an
# east strip for the egress port. Each region is sized from its own cells at
# the target utilization. The core keeps its aspect ratio and grows to what
# the pads need on the long sides.

source $::env(FLOW_COMMON)/lib.tcl
source $::env(FLOW_ROOT)/flow/helsingor/regions.tcl

lassign [flow::top_regions] width height strip_west strip_east middle

# Each side's slots fit between its two corner cells, with a filler at least
# between neighbours.
source $::env(FLOW_ROOT)/flow/helsingor/pad_order.tcl
set ring [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]
set pitch [expr {$::env(IO_WIDTH) + 1.0}]
set slots_long  [expr {max([llength [dict get $pad_order west]], [llength [dict get $pad_order east]])}]
set slots_short [expr {max([llength [dict get $pad_order south]], [llength [dict get $pad_order north]])}]
set margin [expr {$ring + $::env(CORE_RING_SPACE)}]
set aspect $::env(CORE_ASPECT_RATIO)

set height [expr {max($height, 2 * $ring + $slots_long * $pitch - 2 * $margin)}]
set width  [expr {max($width, $height / $aspect, 2 * $ring + $slots_short * $pitch - 2 * $margin)}]
set height [expr {max($height, $width * $aspect)}]

# The outline frozen at RTL freeze, on the placement grid
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
    lassign $::env(CORE_SIZE) frozen_width frozen_height
    if {$width > $frozen_width || $height > $frozen_height} {
        error [format "floorplan: the cells need a core of %.1f x %.1f um, over the frozen %s" $width $height $::env(CORE_SIZE)]
    }
    set width  [flow::snap_x $frozen_width]
    set height [flow::snap_y $frozen_height]
}

set width    [flow::up_x $width]
set height   [flow::up_y $height]
set margin_x [flow::up_x $margin]
set margin_y [flow::up_y $margin]
flow::set_outline \
    [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
    [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
