# ============================================================================
# config.mk: timekeeping partition, ORFS settings
# ============================================================================

export DESIGN_NAME       = timekeeping
export DESIGN_NICKNAME   = timekeeping
export SRAMS             = RM_IHPSG13_1P_256x32_c2_bm_bist

# A wide block, to stack under the top's middle band
export CORE_ASPECT_RATIO = 0.6
export PIN_LAYERS_V      = Metal2 Metal4

include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk

# The time count adds every cycle, and the area script maps its adders as
# ripple chains, so this level is mapped with the speed script.
export ABC_AREA          = 0
