# ============================================================================
# config.mk: chip top level with pad ring, ORFS settings
# ============================================================================

export DESIGN_NAME       = helsingor
export DESIGN_NICKNAME   = helsingor
export SRAMS             = RM_IHPSG13_2P_256x32_c2_bm_bist
PARTITIONS               = forwarding timekeeping
VIEWS                    = $(FLOW_ROOT)/$(or $(FLOW_BUILD),build/flow)/views
export PARTITION_VIEWS   = $(VIEWS)
IO_VIEWS                 = $(PLATFORM_DIR)/lib/sg13g2_io

# ----------------------------------------------------------------------------
# Pads and partition views
# ----------------------------------------------------------------------------
export EXTRA_SLOW_LIBS   = $(IO_VIEWS)_slow_1p08V_3p0V_125C.lib $(foreach p,$(PARTITIONS),$(VIEWS)/$(p)_slow.lib)
export EXTRA_FAST_LIBS   = $(IO_VIEWS)_fast_1p32V_3p6V_m40C.lib $(foreach p,$(PARTITIONS),$(VIEWS)/$(p)_fast.lib)
export EXTRA_TYP_LIBS    = $(IO_VIEWS)_typ_1p2V_3p3V_25C.lib $(foreach p,$(PARTITIONS),$(VIEWS)/$(p)_typ.lib)
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                           $(foreach p,$(PARTITIONS),$(VIEWS)/$(p).lef)
export ADDITIONAL_GDS    = $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                           $(foreach p,$(PARTITIONS),$(FLOW_ROOT)/$(or $(FLOW_BUILD),build/flow)/$(p)/results/ihp-sg13g2/$(p)/$(FINAL_VARIANT_$(p))/6_final.gds)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The partitions are hardened apart and stand as black boxes here. Hierarchy
# is kept so that the strips are sized from the link ports' own cells.
export SYNTH_BLACKBOXES   = $(PARTITIONS)
export SYNTH_HIERARCHICAL = 1
export DONT_USE_CELLS    += sg13g2_IOPad*
export DONT_BUFFER_PORTS  = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export FOOTPRINT_TCL     = $(FLOW_ROOT)/flow/helsingor/pads.tcl
export PDN_TCL           = $(FLOW_ROOT)/flow/helsingor/pdn.tcl
export CORE_ASPECT_RATIO = 1.5
# Core outline frozen at RTL freeze (specification, section 9.4)
export CORE_SIZE         = 1414.7 2122.1
export CORE_RING_SPACE   = 50
export BLOCK_HALO        = 20
export STRIP_WEST        = *u_link_rx*
export STRIP_EAST        = *u_link_tx*
export PRE_IO_PLACEMENT_TCL =

# The top's own flops join each chain after timekeeping's segment, so that
# the hardened blocks' scan pins are wired as in the RTL.
export SCAN_SOURCE       = u_timekeeping/scan_out[%d]
export SCAN_ENABLE       = u_pad_scan_en/p2c
# Spare flops hang on the core clock behind its pad.
export SPARE_CLOCK       = u_pad_clk_core/p2c
# Flops inside the glitch-free memory clock muxes steer clocks, so they stay out of the chains.
export SCAN_EXCLUDE      = u_rx_memory_clock_mux/* u_tx_memory_clock_mux/*

include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk

# ABC's area script turns the hunt's seven-beat CRC into a chain of per-beat updates (-0.626 ns on
# rx_clk in run place-2); the speed script keeps it a tree.
export ABC_AREA          = 0

# Synthesis maps without the partition views, which come later. The
# partitions' SRAMs are listed only so that their wrappers elaborate.
PARTITION_SRAMS          = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export LIB_FILES         = $(filter-out $(VIEWS)/%,$(SLOW_LIB_FILES)) \
                           $(foreach m,$(PARTITION_SRAMS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_LIBS   = $(LIB_FILES)

# Clock tree: hold buffers on the partitions' pins need a wider legalizer search.
export POST_CTS_TCL      = $(FLOW_ROOT)/flow/helsingor/post_cts.tcl

# The FIFO straps are checked against the macros' pins once the grid stands.
export POST_PDN_TCL      = $(FLOW_ROOT)/flow/helsingor/post_pdn.tcl

# Global route: antenna diodes at the partitions' edges first
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/helsingor/pre_grt.tcl

# The final report's drop analysis crashes in the power engine at the top
# (signal 11 in sta::Power::findActivity), so it is left to sign-off.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =


# Global placement: scan stitching, then a buffer at every partition pin
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/helsingor/post_global_place.tcl

# Global route capacity around forwarding's pins
export FASTROUTE_TCL = $(FLOW_ROOT)/flow/helsingor/fastroute.tcl
# One gcell of overflow left after 30 iterations is the detailed router's.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
