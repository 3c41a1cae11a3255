# ============================================================================
# config.mk: settings shared by every level
# ============================================================================

export FLOW_COMMON := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_ROOT   := $(abspath $(FLOW_COMMON)/../..)
FLOW_LEVEL          = $(FLOW_ROOT)/flow/$(DESIGN_NAME)
SRAM_VIEWS          = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STD_LIBS            = $(PLATFORM_DIR)/lib/sg13g2_stdcell

export PLATFORM         = ihp-sg13g2
export NUM_CORES        = 4
export SDC_FILE         = $(FLOW_ROOT)/constraints/$(DESIGN_NAME).sdc
export FLOW_SDC         = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/layer_parasitics.tcl

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(STD_LIBS)_slow_1p08V_125C.lib \
                          $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib) \
                          $(EXTRA_SLOW_LIBS)
export FAST_LIB_FILES   = $(STD_LIBS)_fast_1p32V_m40C.lib \
                          $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib) \
                          $(EXTRA_FAST_LIBS)
export TYP_LIB_FILES    = $(STD_LIBS)_typ_1p20V_25C.lib \
                          $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib) \
                          $(EXTRA_TYP_LIBS)
export ADDITIONAL_LEFS += $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lef/$(m).lef)
export ADDITIONAL_GDS  += $(foreach m,$(SRAMS),$(SRAM_VIEWS)/gds/$(m).gds)
export ADDITIONAL_LIBS += $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)

# Synthesis maps against the slow corner, where the period is closed.
export LIB_FILES        = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(FLOW_COMMON)/synth.tcl
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1
export ABC_CLOCK_PERIOD_IN_PS = 7518
export CLOCK_GATE_CELL        = sg13g2_slgcp_1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export PLACE_SITE             = CoreSite
export TARGET_UTILIZATION     = 0.60
export UTILIZATION_LIMIT      = 0.75
export CORE_MARGIN            = 7.56
export PRE_FLOORPLAN_TCL      = $(FLOW_LEVEL)/floorplan.tcl
export MACRO_HALO             = 40
export MAKE_TRACKS            = $(FLOW_COMMON)/make_tracks.tcl
export FASTROUTE_TCL          = $(FLOW_COMMON)/fastroute.tcl
export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5
export PIN_LAYERS_H          ?= Metal3
export PIN_LAYERS_V          ?= Metal2
export IO_PLACER_H            = $(PIN_LAYERS_H)
export IO_PLACER_V            = $(PIN_LAYERS_V)
export TIE_SEPARATION         = 20
export POST_FLOORPLAN_TCL     = $(FLOW_COMMON)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL    = $(FLOW_LEVEL)/macros.tcl
export PDN_TCL               ?= $(FLOW_COMMON)/pdn_partition.tcl
export SCAN_CHAINS            = 8
export SCAN_SINK            ?= scan_out[%d]
export SCAN_ENABLE          ?= scan_en
export SCAN_AVOID_LAST       = *sync_stage1*

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.68

export PRE_IO_PLACEMENT_TCL  ?= $(FLOW_LEVEL)/pins.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_COMMON)/post_global_place.tcl

# Spare clusters take about 2% of the cell area, and every cell has one
# within 200 um. The margin allows for legalization after placement, and
# the clusters keep 55 um from a macro's signal pins, 15 um past the halo.
export SPARE_SHARE            = 0.02
export SPARE_REACH            = 200
export SPARE_REACH_MARGIN     = 20
export SPARE_PITCH_MAX        = 250
export SPARE_CLOCK           ?= clk_core
export SPARE_PIN_KEEPOUT      = 55

# The flow's own extraction reads about 0.13 ns more setup slack than
# sign-off's (run route-1), and a hold margin of 0.03 ns left nothing at
# sign-off, so repairs aim past zero.
export SETUP_SLACK_MARGIN     = 0.10
export HOLD_SLACK_MARGIN      = 0.05
# Slew and load are repaired with margin after placement and again after
# global route, so that detailed routing starts clean (SRAM outputs reached
# 101.6 fF against 64 after routing, run top-2).
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
export TNS_END_PERCENT        = 100

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 60
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_COMMON)/post_cts.tcl
# A trim of the tree's early sinks right after the tree (post_cts.tcl), off
# unless a level sets a window: 0.20 ns on estimated wires gave 1,395 of
# timekeeping's 4,656 clock sinks' groups a buffer, and forwarding's 127
# groups held its first route at over 470 violations after nine rounds (run
# spares-1). The partitions are trimmed on their routed layouts instead
# (eco.tcl), and the top balances its own tree (flow/helsingor/post_cts.tcl).
export CTS_CLOCK_WINDOW      ?=

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Antenna diodes at the partition's input gates and SRAM inputs first
export PRE_GLOBAL_ROUTE_TCL  ?= $(FLOW_COMMON)/pre_grt.tcl
export WHOLE_ROUTE           ?= 0
# Where the diodes of input ports' gates on data nets are placed: after
# global placement ("placement") or before global route ("route")
export PORT_DIODES_AT        ?= placement

# ----------------------------------------------------------------------------
# Route and finish
# ----------------------------------------------------------------------------
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# The stock metric reports crash in the power report at the top, and the
# placement report of this flow gives the figures that matter.
export SKIP_REPORT_METRICS    = 1
