# ============================================================================
# handoff.mk: hand-off views from the signed-off layouts
# ============================================================================
# Nothing here runs the flow or the sign-off command. Every view is copied or
# written from the final layouts and the sign-off runs of one make signoff. The
# views are gathered in HANDOFF_DIR.partial, which replaces HANDOFF_DIR once
# the manifest is written.

HANDOFF_DIR        ?= build/handoff
HANDOFF_SIGNOFF    ?= build/signoff
HANDOFF_LOGS       ?= build/signoff_logs
HANDOFF_CHECKS     ?= $(or $(CHECKS_BUILD),build/checks)
HANDOFF_FLOW        = $(or $(FLOW_BUILD),build/flow)
HANDOFF_VIEWS      ?= $(HANDOFF_FLOW)/views
HANDOFF_JOBS       ?= 4
HANDOFF_BUILD       = $(patsubst %/,%,$(HANDOFF_DIR)).partial
HANDOFF_PARTITIONS := forwarding timekeeping
HANDOFF_LEVELS     := $(HANDOFF_PARTITIONS) helsingor
HANDOFF_CORNERS    := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF             = python3 handoff/handoff.py --flow $(HANDOFF_FLOW) --views $(HANDOFF_VIEWS)

# Passed on to the timing report scripts, for example where a run folder was copied
HANDOFF_REPORT_FLAGS ?=

handoff_odb  = $(call flow_results,$(1),$(FINAL_VARIANT_$(1)))/6_final.odb
handoff_gds  = $(if $(filter helsingor,$(1)),$(CHIP_RESULTS)/helsingor_chip.gds,$(call flow_results,$(1),$(FINAL_VARIANT_$(1)))/6_final.gds)
handoff_run  = $(HANDOFF_SIGNOFF)/$(1)
handoff_libs = $(foreach corner,slow typ fast,$(HANDOFF_VIEWS)/$(1)_$(corner).lib)
handoff_sums = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CHECKS)/power_em/$(level)/summary.json)

HANDOFF_SCAN   = $(HANDOFF_CHECKS)/scan/6_final/report.txt
HANDOFF_FAULTS = $(HANDOFF_CHECKS)/mbist_faults/mbist_faults.log
HANDOFF_MBIST  = $(call handoff_run,helsingor)/bench/run.test=mbist.log

# Every input, in the order in which the first missing one is named
HANDOFF_INPUTS = \
    $(foreach level,$(HANDOFF_LEVELS),$(call handoff_odb,$(level)) $(call handoff_gds,$(level))) \
    $(foreach level,$(HANDOFF_PARTITIONS),$(HANDOFF_VIEWS)/$(level).lef $(call handoff_libs,$(level))) \
    $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_LOGS)/$(level).log $(call handoff_run,$(level))/report.json \
        $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_run,$(level))/parasitics/$(corner).spef)) \
    $(handoff_sums) $(HANDOFF_SCAN) $(HANDOFF_MBIST) $(HANDOFF_FAULTS) \
    $(foreach level,$(HANDOFF_LEVELS),$(call flow_results,$(level))/3_place.odb)

# The top's run must have read the partitions as they are handed off.
HANDOFF_TOP_READS = $(foreach level,$(HANDOFF_PARTITIONS),$(call handoff_gds,$(level)) \
    $(HANDOFF_VIEWS)/$(level).lef $(call handoff_libs,$(level)))

.PHONY: handoff handoff-inputs handoff-start handoff-timing handoff-chip handoff-spares handoff-bad-input

handoff-inputs:
	@for file in $(HANDOFF_INPUTS); do \
	    [ -f "$$file" ] || { echo "handoff: missing input $$file, which make signoff writes"; exit 1; }; \
	done
	@echo "handoff: all $(words $(HANDOFF_INPUTS)) inputs present"

handoff-start: handoff-inputs
	rm -rf $(HANDOFF_BUILD)
	mkdir -p $(addprefix $(HANDOFF_BUILD)/,gds lef lib verilog spef sdc pins spares reports logs)

# ----------------------------------------------------------------------------
# Views of each level
# ----------------------------------------------------------------------------
define handoff_level

.PHONY: handoff-$(1)
handoff-$(1): handoff-start
	$$(HANDOFF) run $(1) --run $$(call handoff_run,$(1)) --odb $$(call handoff_odb,$(1)) \
	    --file $$(call handoff_gds,$(1)) $(2)
	cp $$(call handoff_gds,$(1)) $$(HANDOFF_BUILD)/gds/$(1).gds

	NETLIST_DB=$$(call handoff_odb,$(1)) NETLIST_OUT=$$(HANDOFF_BUILD)/verilog/$(1).v \
	    openroad -exit -no_init checks/scan/write_netlist.tcl > $$(HANDOFF_BUILD)/logs/$(1)_netlist.log 2>&1 || \
	    { tail -20 $$(HANDOFF_BUILD)/logs/$(1)_netlist.log; exit 1; }
	grep -q '\.SCE *(' $$(HANDOFF_BUILD)/verilog/$(1).v || \
	    { echo "handoff: the $(1) netlist holds no scan flop"; exit 1; }
	HANDOFF_ODB=$$(call handoff_odb,$(1)) HANDOFF_LEF=$$(HANDOFF_BUILD)/lef/$(1).lef \
	    openroad -exit -no_init handoff/write_lef.tcl > $$(HANDOFF_BUILD)/logs/$(1)_lef.log 2>&1 || \
	    { tail -20 $$(HANDOFF_BUILD)/logs/$(1)_lef.log; exit 1; }
	$$(HANDOFF) lef $(1) --lef $$(HANDOFF_BUILD)/lef/$(1).lef

	$$(HANDOFF) spef $(1) --run $$(call handoff_run,$(1)) --out $$(HANDOFF_BUILD)/spef
	$$(HANDOFF) sdc $(1) --run $$(call handoff_run,$(1)) --out $$(HANDOFF_BUILD)/sdc
	$$(HANDOFF) reports $(1) --run $$(call handoff_run,$(1)) --log $$(HANDOFF_LOGS)/$(1).log \
	    --summary $$(HANDOFF_CHECKS)/power_em/$(1)/summary.json --odb $$(call handoff_odb,$(1)) \
	    --out $$(HANDOFF_BUILD)/reports/$(1)

endef

# Partition Liberty as the top was signed off with it, one session a corner
define handoff_views

.PHONY: handoff-views-$(1)
handoff-views-$(1): handoff-$(1)
	$$(HANDOFF) views $(1) --lef $$(HANDOFF_BUILD)/lef/$(1).lef --out $$(HANDOFF_BUILD)/lib

endef

$(eval $(call handoff_level,forwarding))
$(eval $(call handoff_level,timekeeping))
$(eval $(call handoff_level,helsingor,$$(HANDOFF_TOP_READS)))
$(eval $(call handoff_views,forwarding))
$(eval $(call handoff_views,timekeeping))

# ----------------------------------------------------------------------------
# Timing reports: exceptions and port bundles, timed again on each run
# ----------------------------------------------------------------------------
handoff-timing: handoff-start
	python3 scripts/report_exceptions.py --out $(HANDOFF_BUILD)/reports/timing --jobs $(HANDOFF_JOBS) \
	    --levels $(HANDOFF_LEVELS) $(foreach level,$(HANDOFF_LEVELS),--run $(level)=$(call handoff_run,$(level))) \
	    $(HANDOFF_REPORT_FLAGS) > $(HANDOFF_BUILD)/logs/exceptions.log 2>&1 || \
	    { tail -20 $(HANDOFF_BUILD)/logs/exceptions.log; exit 1; }
	for level in $(HANDOFF_LEVELS); do \
	    bundles=$$([ $$level = helsingor ] || echo --bundles handoff/partition_bundles.txt); \
	    python3 scripts/report_bundles.py --out $(HANDOFF_BUILD)/reports/timing/$$level --jobs $(HANDOFF_JOBS) \
	        --run $(HANDOFF_SIGNOFF)/$$level $$bundles $(HANDOFF_REPORT_FLAGS) \
	        > $(HANDOFF_BUILD)/logs/bundles_$$level.log 2>&1 || \
	        { tail -20 $(HANDOFF_BUILD)/logs/bundles_$$level.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Spare tables, written only where the spare check passes
# ----------------------------------------------------------------------------
handoff-spares: handoff-start
	python3 checks/spares/check_spares.py --flow $(HANDOFF_FLOW) \
	    $(foreach level,$(HANDOFF_LEVELS),--level $(level) --odb $(level)=$(call handoff_odb,$(level))) \
	    --work $(HANDOFF_BUILD)/logs/spares --table $(HANDOFF_BUILD)/spares > $(HANDOFF_BUILD)/logs/spares.log 2>&1 || \
	    { tail -20 $(HANDOFF_BUILD)/logs/spares.log; exit 1; }
	for level in $(HANDOFF_LEVELS); do \
	    head -1 $(HANDOFF_BUILD)/spares/$$level.csv | grep -q '^# Generated by checks/spares/check_spares.py' || \
	        { echo "handoff: spares/$$level.csv does not name its generator"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Pin tables, chip reports and manifest
# ----------------------------------------------------------------------------
handoff-chip: handoff-start
	python3 checks/pins/pins.py tables --stage 6_final --flow $(HANDOFF_FLOW) \
	    --work $(HANDOFF_BUILD)/logs/pins --out $(HANDOFF_BUILD)/pins
	for table in bonding_table pin_list; do \
	    head -1 $(HANDOFF_BUILD)/pins/$$table.csv | grep -q '^# Generated by checks/pins/pins.py' || \
	        { echo "handoff: $$table.csv does not name its generator"; exit 1; }; \
	    cmp -s $(HANDOFF_BUILD)/pins/$$table.csv doc/$$table.csv || \
	        { echo "handoff: doc/$$table.csv differs from the final layout; run make bonding-table"; exit 1; }; \
	done

	tail -1 $(HANDOFF_SCAN) | grep -q '^check-scan: PASS$$' || \
	    { echo "handoff: $(HANDOFF_SCAN) does not pass"; exit 1; }
	for level in $(HANDOFF_LEVELS); do \
	    grep -q "^netlist .*$$level/results/ihp-sg13g2/$$level/$$(printenv FINAL_VARIANT_$$level)/6_final.v$$" $(HANDOFF_SCAN) || \
	        { echo "handoff: $(HANDOFF_SCAN) did not trace the final netlist of $$level"; exit 1; }; \
	done
	cp $(HANDOFF_SCAN) $(HANDOFF_BUILD)/reports/scan.txt

	$(HANDOFF) memory --run $(call handoff_run,helsingor) --log $(HANDOFF_MBIST) --faults $(HANDOFF_FAULTS) \
	    --out $(HANDOFF_BUILD)/reports/memory_test.txt
	cp $(HANDOFF_MBIST) $(HANDOFF_BUILD)/reports/memory_test.log
	cp $(HANDOFF_FAULTS) $(HANDOFF_BUILD)/reports/memory_test_faults.log

	python3 checks/power_em/check_ir_sum.py --stage 6_final $(handoff_sums) > $(HANDOFF_BUILD)/reports/ir_drop.txt 2>&1 || \
	    { cat $(HANDOFF_BUILD)/reports/ir_drop.txt; exit 1; }
	python3 checks/power_em/check_em.py $(handoff_sums) > $(HANDOFF_BUILD)/reports/current_density.txt 2>&1 || \
	    { cat $(HANDOFF_BUILD)/reports/current_density.txt; exit 1; }

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS)) $(addprefix handoff-views-,$(HANDOFF_PARTITIONS)) \
         handoff-timing handoff-chip handoff-spares
	$(HANDOFF) manifest $(HANDOFF_BUILD) $(foreach level,$(HANDOFF_LEVELS),--odb $(level)=$(call handoff_odb,$(level)))
	rm -rf $(HANDOFF_DIR)
	mv $(HANDOFF_BUILD) $(HANDOFF_DIR)
	@echo "handoff: $(HANDOFF_DIR) is complete"

# ----------------------------------------------------------------------------
# Bad inputs: a flow folder without layouts, then a run cut short
# ----------------------------------------------------------------------------
HANDOFF_CASES := tests/cases/handoff
HANDOFF_BAD   := build/handoff_bad_input

handoff-bad-input:
	@set +e; \
	out=$$($(MAKE) --no-print-directory handoff FLOW_BUILD=$(HANDOFF_CASES)/no_layouts \
	    HANDOFF_DIR=$(HANDOFF_BAD)/handoff 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "handoff-bad-input: a hand-off without layouts was made"; exit 1; fi; \
	echo "$$out" | grep -q '^handoff: missing input $(HANDOFF_CASES)/no_layouts/forwarding/results/ihp-sg13g2/forwarding/eco/6_final.odb, which make signoff writes$$' || \
	    { echo "handoff-bad-input: stopped, but not for the missing layout"; exit 1; }; \
	if [ -e $(HANDOFF_BAD)/handoff.partial ]; then \
	    echo "handoff-bad-input: a partial hand-off was started"; exit 1; fi
	@set +e; \
	out=$$($(HANDOFF) run forwarding --run $(HANDOFF_CASES)/partial_run \
	    --odb $(HANDOFF_CASES)/partial_run/6_final.odb 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "handoff-bad-input: a run cut short was handed off"; exit 1; fi; \
	echo "$$out" | grep -q '^handoff: $(HANDOFF_CASES)/partial_run holds no full sign-off run (verdict PARTIAL' || \
	    { echo "handoff-bad-input: refused, but not for the run cut short"; exit 1; }
	@set +e; \
	out=$$($(HANDOFF) --views $(HANDOFF_CASES)/shared_session views forwarding \
	    --lef $(HANDOFF_CASES)/shared_session/forwarding.lef --out $(HANDOFF_BAD)/lib 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "handoff-bad-input: views of one shared session were handed off"; exit 1; fi; \
	echo "$$out" | grep -q '^handoff: forwarding: clock clk_core to rx_credit takes .* so the views were not written one corner a session$$' || \
	    { echo "handoff-bad-input: refused, but not for the shared session"; exit 1; }; \
	if [ -e $(HANDOFF_BAD)/lib ]; then \
	    echo "handoff-bad-input: Liberty was copied all the same"; exit 1; fi
	@echo "handoff-bad-input: every bad input stopped the hand-off as expected"
