# ============================================================================
# config.mk: forwarding partition, ORFS settings
# ============================================================================

export DESIGN_NAME     = forwarding
export DESIGN_NICKNAME = forwarding
export SRAMS           = RM_IHPSG13_1P_256x64_c2_bm_bist

# Pins leave the bottom edge on both vertical signal layers.
export PIN_LAYERS_V    = Metal2 Metal4

include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk

# Room kept free behind the pins during global placement
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_LEVEL)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_LEVEL)/post_global_place.tcl

# Global route capacity of the dedup channel
export FASTROUTE_TCL   = $(FLOW_LEVEL)/fastroute.tcl

# The incremental global route after repair stopped on a few gcells of
# overflow between the dedup window macros (GRT-0232, run close-1), so each
# incremental round is a whole global route here.
export WHOLE_ROUTE = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LEVEL)/pre_grt.tcl

# The antenna repair's own incremental global route stopped on the same
# overflow after the repairs (GRT-0232, run close-2), so the global routes
# get jumpers only (post_grt.tcl), and diodes come after detailed routing,
# where the router takes the overflow, legalized with a wider search where
# the default one fails (pre_drt.tcl).
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LEVEL)/post_grt.tcl
export PRE_DETAIL_ROUTE_TCL  = $(FLOW_LEVEL)/pre_drt.tcl

# With a diode beside each gate behind an input port and each SRAM input
# just outside its macro's halo, the first global route ended with 143
# gcells of one-track overflow west of the dedup window macros (x 0 to
# 280 um, y 80 to 160 um), 78 of them with the SRAM diodes taken out again
# on the same placement (GRT-0116). As at the top, overflow is left to the
# detailed router.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

