# ============================================================================
# config.mk: forwarding partition, ORFS settings
# ============================================================================

export DESIGN_NAME     = forwarding
export DESIGN_NICKNAME = forwarding
export SRAMS           = RM_IHPSG13_1P_256x64_c2_bm_bist

# Pins leave the bottom edge on both vertical signal layers.
export PIN_LAYERS_V    = Metal2 Metal4

include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk

# Global route capacity of the dedup channel
export FASTROUTE_TCL   = $(FLOW_LEVEL)/fastroute.tcl

# The incremental global route after repair stopped on a few gcells of
# overflow between the dedup window macros (GRT-0232, run close-1), so each
# incremental round is a whole global route here.
export WHOLE_ROUTE = 1

# The antenna repair's own incremental global route stopped on the same
# overflow after the repairs (GRT-0232, run close-2), so antennas are repaired
# after detailed routing, where the router takes the overflow.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
