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
# overflow between the dedup window macros (GRT-0232, 28 minutes), so this
# level is repaired after placement and the tree, and last on the routed
# database with sign-off's parasitics (make eco-forwarding).
export SKIP_INCREMENTAL_REPAIR = 1
