# ============================================================================
# pdn.tcl: top grid, core ring, SRAM and partition connections
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VDD   -pin_pattern {^VDD!$}
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD   -pin_pattern {^vdd$}
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS   -pin_pattern {^VSS!$}
add_global_connection -net VSS   -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core ring and grid
# ----------------------------------------------------------------------------
# The ring takes the pads' core supply through their abutting rails. Its
# 10 um lines stand 5.0 um apart, the kit's recommended TopMetal2 space beside
# a line wider than 5.0 um over a run of more than 50 um (TM2.bR).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring    -grid core -layers {TopMetal1 TopMetal2} -widths {10.0} -spacings {5.0} \
    -core_offsets {6.0} -connect_to_pads
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -pitch 7.56 -offset 0 -followpins -extend_to_core_ring
add_pdn_stripe  -grid core -layer TopMetal1 -width 4.00 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe  -grid core -layer TopMetal2 -width 4.00 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# FIFO SRAMs
# ----------------------------------------------------------------------------
# Metal5 straps cross the macros' upright Metal4 supply pins and climb to the
# core grid. A strap that covers only the end of a pin gets no via (PDN-0110
# on 64 VDD vias at the VDD! and VDDARRAY! pin ends with an offset of 3.0),
# so the offset comes from the pins themselves: every strap either lies
# inside a pin of its own net or clears it.
source $::env(FLOW_COMMON)/lib.tcl
set sram_offset [flow::macro_strap_offset RM_IHPSG13_2P_256x32_c2_bm_bist Metal4 11.0 2.20 3.0]
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_*} -orient {R0} \
    -halo {1 1} -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width 2.20 -pitch 11.0 -offset $sram_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Their supply pins are TopMetal1 straps, joined from the core's TopMetal2
# straps that pass over them.
define_pdn_grid -macro -name partition -cells {forwarding timekeeping} -orient {R0} \
    -halo {2 2} -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
