# ============================================================================
# pdn_partition.tcl: partition grid with TopMetal1 supply pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# TopMetal1 straps are the partition's supply pins, and the top reaches them
# from TopMetal2. No ring, because the top's grid feeds the straps directly.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The stock grid never reaches an SRAM: its VDD!, VDDARRAY! and VSS! pins run
# upright on Metal4, so Metal5 straps cross them and climb to TopMetal1.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_*} -orient {R0 MX} \
    -halo {1 1} -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width 2.20 -pitch 11.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
