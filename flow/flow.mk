# ============================================================================
# flow.mk: synthesis, floorplan and placement targets per level
# ============================================================================
# Each stage restarts from the previous stage's database and is redone only
# when the content of its inputs changes (flow/stage.sh).

FLOW_BUILD  ?= build/flow
DESIGNS_DIR ?= designs
# ORFS runs a stage's steps in order, so a -j given here must not reach it.
FLOW_SERIAL  = MAKEFLAGS='$(filter-out -j% --jobserver%,$(MAKEFLAGS))'
FLOW_STAGE   = $(FLOW_SERIAL) flow/stage.sh
FLOW_RUN     = $(FLOW_SERIAL) flow/run.sh

ROUTE_CORES ?= 8

# The top's ECO repairs setup below 0.30 ns: from +0.155 ns at its start, its
# own hold buffers and routes left -0.027 ns at sign-off (run close-3). Its
# partitions' inputs keep 0.15 ns of hold, which flat timing needs (eco.tcl).
# Hold is repaired to 0.10 ns: flat timing, on the project's own extraction,
# read a top register's hold 0.041 ns below sign-off's +0.019 ns (run close-3).
# A second round repairs hold again on the sign-off extraction of the routed
# layout (eco.tcl).
# In that round a register or memory clock pin whose edge is slower than
# 0.16 ns at the slow corner gets a buffer beside it. One collar flop read
# 0.187 ns there and 0.153 ns at the typical corner, over its 0.150 ns; the
# next pin read 0.133 ns (run faults-1).
eco_settings_helsingor = ECO_SETUP_MARGIN=0.30 ECO_HOLD_MARGIN=0.10 ECO_BLOCK_HOLD_MARGIN=0.15 ECO_SECOND_ROUND=1 \
    $(eco_clock) ECO_CLOCK_EXCLUDE=u_forwarding/*,u_timekeeping/* ECO_PARTITION_BALANCE=0.075 \
    ECO_ROUND_SINK_SLEW=0.16

# Every level's clk_core sinks are brought within 0.27 ns of the latest on the
# routed layout, inside the 0.30 ns that the specification allows. The delay
# cells cost timekeeping 0.16 ns of setup against release 1.0 and left one
# hold miss of 0.029 ns (run spares-1), so the partitions repair setup below
# 0.30 ns and hold again on the routed layout's own parasitics. Forwarding is
# not trimmed: with 241 sink groups trimmed on the routed layout its ECO
# route still had 181 violations after 13 rounds, and with 127 trimmed after
# the tree its first route had 473 after 9 (run spares-1). Trimmed on the
# routed layout again with every old cell held, 128 groups routed clean, but
# the second round's hold buffers found no site and its route stood at 411
# violations after 11 rounds when it was stopped (run spares-2).
#
# Timekeeping's first round left one path, from link_delay's test enable
# through a chain of single-drive placement buffers, 0.052 ns short on the
# sign-off extraction (run faults-1), so its second round repairs setup below
# 0.15 ns as well.
eco_clock = ECO_CLOCK_WINDOW=0.27
#
# With the diodes and the free strips behind its pins, forwarding's first
# round left one path through single-drive gates on long wires 0.322 ns short,
# and three message log BIST inputs at 0.596 ns of slew against 0.595, on the
# sign-off extraction (run antenna-1), so its second round repairs setup below
# 0.15 ns and buffers SRAM inputs over 0.50 ns as well. That repair left the
# path at -0.326 ns, so gates on paths under 0.15 ns whose output slew is
# over 0.75 ns get a buffer first (eco.tcl).
eco_settings_forwarding  = ECO_SETUP_MARGIN=0.30 ECO_SECOND_ROUND=1 ECO_ROUND_SETUP_MARGIN=0.15 ECO_ROUND_SRAM_SLEW=0.50 \
                           ECO_ROUND_DRIVER_SLEW=0.75
eco_settings_timekeeping = $(eco_clock) ECO_SETUP_MARGIN=0.30 ECO_SECOND_ROUND=1 ECO_ROUND_SETUP_MARGIN=0.15

export FLOW_BUILD

# RTL file list of a level, from its design file
flow_rtl = $(abspath $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGNS_DIR)/$(1).json))

flow_results = $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(or $(2),base)

# Scripts that the floorplan and placement stages run
flow_common = $(addprefix flow/common/,config.mk lib.tcl layer_parasitics.tcl make_tracks.tcl fastroute.tcl \
    post_floorplan.tcl pdn_partition.tcl post_global_place.tcl post_cts.tcl spares.tcl clock_trim.tcl \
    pre_grt.tcl) flow/stage.sh

# Scripts that only some levels source
flow_inputs_forwarding = flow/common/whole_route.tcl flow/common/repair_antennas.tcl
flow_inputs_helsingor  = flow/common/whole_route.tcl flow/common/repair_antennas.tcl

# Partitions fill Metal1 to Metal5 in the flow; the chip's finishing step fills
# the rest over the whole die.
PARTITION_FILL = $(abspath $(FLOW_BUILD))/partition_fill.json
flow_fill = $(if $(filter helsingor,$(1)),,USE_FILL=1 FILL_CONFIG=$(PARTITION_FILL))

# A stage's slack report, written again only when the stage has run since
flow_report = [ $(FLOW_BUILD)/$(1)/$(2)_report.txt -nt $(FLOW_BUILD)/$(1)/$(2).hash ] || { \
	$(FLOW_RUN) $(1) flow/common/report_place.tcl $(3) $(4) && \
	cp $(FLOW_BUILD)/$(1)/logs/ihp-sg13g2/$(1)/$${FLOW_VARIANT:-base}/$(3).log $(FLOW_BUILD)/$(1)/$(2)_report.txt; }

# ----------------------------------------------------------------------------
# Synthesis, floorplan and placement
# ----------------------------------------------------------------------------
define flow_level

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) eco-$(1) cts-estimate-$(1)

synth-$(1):
	RTL_FILES="$$(call flow_rtl,$(1))" $(FLOW_STAGE) $(1) synth - \
	    "do-yosys-canonicalize do-yosys" \
	    $$(call flow_rtl,$(1)) $(DESIGNS_DIR)/$(1).json constraints/$(1).sdc \
	    flow/$(1)/config.mk flow/common/config.mk flow/common/synth.tcl
	python3 flow/count_cells.py $$(call flow_results,$(1))/1_2_yosys.v | tee $(FLOW_BUILD)/$(1)/cells.txt

floorplan-$(1): synth-$(1) $(2)
	RTL_FILES="$$(call flow_rtl,$(1))" $(FLOW_STAGE) $(1) floorplan synth \
	    "do-1_synth do-floorplan" $$(wildcard flow/$(1)/*) $$(flow_common) $$(flow_inputs_$(1)) $(3)

place-$(1): floorplan-$(1)
	RTL_FILES="$$(call flow_rtl,$(1))" $(FLOW_STAGE) $(1) place floorplan \
	    "do-place" $$(wildcard flow/$(1)/*) $$(flow_common)
	$$(call flow_report,$(1),place,report_place,FLOW_ODB=3_place.odb)

cts-$(1): place-$(1)
	RTL_FILES="$$(call flow_rtl,$(1))" $(FLOW_STAGE) $(1) cts place \
	    "do-cts" $$(wildcard flow/$(1)/*) $$(flow_common)
	$$(call flow_report,$(1),cts,report_cts,FLOW_ODB=4_cts.odb FLOW_SDC_NAME=4_cts.sdc)

grt-$(1): cts-$(1)
	RTL_FILES="$$(call flow_rtl,$(1))" $(FLOW_STAGE) $(1) grt cts \
	    "do-5_1_grt" $$(wildcard flow/$(1)/*) $$(flow_common)
	$$(call flow_report,$(1),grt,report_grt,FLOW_ODB=5_1_grt.odb FLOW_SDC_NAME=5_1_grt.sdc FLOW_PARASITICS=global_routing)

# Detailed routing takes most of the run, so it gets eight threads.
route-$(1): grt-$(1)
	RTL_FILES="$$(call flow_rtl,$(1))" $(FLOW_STAGE) $(1) route grt \
	    "NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc" \
	    $$(wildcard flow/$(1)/*) $$(flow_common)

final-$(1): route-$(1)
	python3 flow/common/partition_fill.py $(PARTITION_FILL)
	RTL_FILES="$$(call flow_rtl,$(1))" $(FLOW_STAGE) $(1) final route \
	    "$$(call flow_fill,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds" \
	    $$(wildcard flow/$(1)/*) $$(flow_common) flow/common/partition_fill.py $(4)

# Last repairs on the routed database, then fill and GDS again, as the eco variant
eco-$(1): final-$(1)
	FLOW_VARIANT=eco RTL_FILES="$$(call flow_rtl,$(1))" $(FLOW_STAGE) $(1) eco route \
	    "NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco $(eco_settings_$(1)) run" \
	    flow/common/eco.tcl flow/common/clock_trim.tcl flow/common/whole_route.tcl flow/common/repair_antennas.tcl $$(wildcard flow/$(1)/*) $$(flow_common) $$(wildcard constraints/$(1)*.sdc) $(5)
	python3 flow/common/partition_fill.py $(PARTITION_FILL)
	FLOW_VARIANT=eco RTL_FILES="$$(call flow_rtl,$(1))" $(FLOW_STAGE) $(1) eco_final eco \
	    "$$(call flow_fill,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds" \
	    $$(wildcard flow/$(1)/*) flow/common/partition_fill.py $(4)

# a trial tree in a session of its own, one corner at a time
cts-estimate-$(1): place-$(1)
	for corner in slow fast; do \
	    $(FLOW_RUN) $(1) flow/common/cts_estimate.tcl cts_estimate_$$$$corner CORNERS=$$$$corner || exit 1; \
	    grep -A40 '^clock  ' $(FLOW_BUILD)/$(1)/logs/ihp-sg13g2/$(1)/base/cts_estimate_$$$$corner.log \
	        > $(FLOW_BUILD)/$(1)/cts_estimate_$$$$corner.txt; \
	done

endef

# The top is placed and routed on the partitions' abstracts and repaired on
# their timing views, so the views' Liberty is an input of its last repairs only.
PARTITION_GDS = $(foreach p,forwarding timekeeping,$(call flow_results,$(p),$(FINAL_VARIANT_$(p)))/6_final.gds)
VIEWS_LEF     = $(foreach p,forwarding timekeeping,$(FLOW_BUILD)/views/$(p).lef $(FLOW_BUILD)/views/$(p)_slow_latency.txt)
VIEWS_LIB     = $(foreach p,forwarding timekeeping,$(foreach c,slow typ fast,$(FLOW_BUILD)/views/$(p)_$(c).lib))

$(eval $(call flow_level,forwarding))
$(eval $(call flow_level,timekeeping))
$(eval $(call flow_level,helsingor,views-forwarding views-timekeeping,$$(VIEWS_LEF),$$(PARTITION_GDS),$$(VIEWS_LIB)))

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
# One session for each corner: with several corners loaded, the fast view
# gets the slow clock-to-output and hides hold misses at the top.
ABSTRACT_SOURCE ?= 6_final
# The layout each level hands on: every level's after the last repairs on its
# routed database, where the clock skew is trimmed.
export FINAL_VARIANT_forwarding  = eco
export FINAL_VARIANT_timekeeping = eco
export FINAL_VARIANT_helsingor   = eco
final_variant = $(if $(filter 6_final,$(ABSTRACT_SOURCE)),$(FINAL_VARIANT_$(1)),base)
final_target  = $(if $(filter eco,$(call final_variant,$(1))),eco-$(1),$(if $(filter 6_final,$(ABSTRACT_SOURCE)),final-$(1),place-$(1)))

define flow_views

.PHONY: views-$(1)
views-$(1): $$(call final_target,$(1))
	mkdir -p $(FLOW_BUILD)/views
	for corner in slow typ fast; do \
	    FLOW_VARIANT=$$(call final_variant,$(1)) $(FLOW_RUN) $(1) flow/common/views.tcl views_$$$$corner \
	        CORNERS=$$$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) || exit 1; \
	done
	for corner in slow typ fast; do \
	    cmp -s $$(call flow_results,$(1),$$(call final_variant,$(1)))/$(1)_$$$$corner.lib $(FLOW_BUILD)/views/$(1)_$$$$corner.lib || \
	        cp $$(call flow_results,$(1),$$(call final_variant,$(1)))/$(1)_$$$$corner.lib $(FLOW_BUILD)/views/; \
	done
	cmp -s $$(call flow_results,$(1),$$(call final_variant,$(1)))/$(1).lef $(FLOW_BUILD)/views/$(1).lef || \
	    cp $$(call flow_results,$(1),$$(call final_variant,$(1)))/$(1).lef $(FLOW_BUILD)/views/
	cmp -s $$(call flow_results,$(1),$$(call final_variant,$(1)))/$(1)_slow_latency.txt $(FLOW_BUILD)/views/$(1)_slow_latency.txt || \
	    cp $$(call flow_results,$(1),$$(call final_variant,$(1)))/$(1)_slow_latency.txt $(FLOW_BUILD)/views/

endef

$(eval $(call flow_views,forwarding))
$(eval $(call flow_views,timekeeping))

# ----------------------------------------------------------------------------
# Continuous integration: forwarding through placement
# ----------------------------------------------------------------------------
# Global placement alone leaves cells inside the macros' keep-outs until
# legalization, so the checks read the legal placement.
.PHONY: ci-place-forwarding
ci-place-forwarding: place-forwarding
	$(FLOW_RUN) forwarding flow/common/ci_checks.tcl ci_checks FLOW_ODB=3_place.odb
	@log=$(FLOW_BUILD)/forwarding/logs/ihp-sg13g2/forwarding/base/ci_checks.log; \
	if grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|no valid objects|matches nothing)' $$log; then \
	    echo "ci-place-forwarding: a constraint matches nothing"; exit 1; fi; \
	grep -q '^CI checks passed' $$log || { echo "ci-place-forwarding: failed, see $$log"; exit 1; }
	@echo "ci-place-forwarding: passed"

# ----------------------------------------------------------------------------
# The CI checks on a damaged placement: each class of fault must be reported
# ----------------------------------------------------------------------------
.PHONY: ci-checks-bad-input
ci-checks-bad-input: place-forwarding
	$(FLOW_RUN) forwarding tests/cases/ci_checks/damage.tcl ci_damage
	-$(FLOW_RUN) forwarding flow/common/ci_checks.tcl ci_checks_bad FLOW_ODB=ci_damaged.odb \
	    CI_EXTRA_SDC=tests/cases/ci_checks/bad.sdc
	@log=$(FLOW_BUILD)/forwarding/logs/ihp-sg13g2/forwarding/base/ci_checks_bad.log; \
	missing=0; \
	for pattern in 'unconstrained endpoints' 'orientation R90' 'overlaps' 'supply pins are not on a supply net' \
	               'no_such_port'; do \
	    grep -q "$$pattern" $$log || { echo "ci-checks-bad-input: no report of '$$pattern'"; missing=1; }; \
	done; \
	if grep -q '^CI checks passed' $$log; then echo "ci-checks-bad-input: the damaged placement passed"; exit 1; fi; \
	[ $$missing -eq 0 ] || exit 1; \
	echo "ci-checks-bad-input: every planted fault was reported"

# ----------------------------------------------------------------------------
# Chip finishing: seal ring and fill on the top's GDS
# ----------------------------------------------------------------------------
-include flow/helsingor/finish.mk

# NWell between the top's SRAM diodes, closed on the finished chip GDS
# (flow/close_diode_nwell.py). Every file under flow/helsingor enters each of
# the top's stage stamps, so this step stands outside the finishing script.
.PHONY: chip-nwell
chip-nwell: chip-gds
	klayout -b -r flow/close_diode_nwell.py -rd input=$(CHIP_RESULTS)/helsingor_chip.gds \
	    -rd output=$(CHIP_RESULTS)/helsingor_chip.gds >>$(CHIP_LOG) 2>&1 || { tail -5 $(CHIP_LOG); exit 1; }
	grep '^close_diode_nwell' $(CHIP_LOG)
