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
HANDOFF_VIEWS      ?= $(or $(FLOW_BUILD),build/flow)/views
HANDOFF_BUILD       = $(patsubst %/,%,$(HANDOFF_DIR)).partial
HANDOFF_PARTITIONS := forwarding timekeeping
HANDOFF_LEVELS     := $(HANDOFF_PARTITIONS) helsingor
HANDOFF_CORNERS    := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF            := python3 handoff/handoff.py

handoff_odb  = $(call flow_results,$(1),$(FINAL_VARIANT_$(1)))/6_final.odb
handoff_gds  = $(if $(filter helsingor,$(1)),$(CHIP_RESULTS)/helsingor_chip.gds,$(call flow_results,$(1),$(FINAL_VARIANT_$(1)))/6_final.gds)
handoff_run  = $(HANDOFF_SIGNOFF)/$(1)
handoff_libs = $(foreach corner,slow typ fast,$(HANDOFF_VIEWS)/$(1)_$(corner).lib)

# Every input, in the order in which the first missing one is named
HANDOFF_INPUTS = \
    $(foreach level,$(HANDOFF_LEVELS),$(call handoff_odb,$(level)) $(call handoff_gds,$(level))) \
    $(foreach level,$(HANDOFF_PARTITIONS),$(HANDOFF_VIEWS)/$(level).lef $(call handoff_libs,$(level))) \
    $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_LOGS)/$(level).log $(call handoff_run,$(level))/report.json \
        $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_run,$(level))/parasitics/$(corner).spef) \
        $(HANDOFF_CHECKS)/power_em/$(level)/summary.json) \
    $(HANDOFF_CHECKS)/scan/6_final/report.txt \
    $(call handoff_run,helsingor)/bench/run.test=mbist.log $(HANDOFF_FAULTS)

# The memory test with planted faults is taken only where make signoff runs it.
HANDOFF_FAULTS = $(if $(filter bench-mbist-faults,$(OWN_CHECKS)),$(FAULT_BENCH_DIR)/mbist_faults.log)

# The top's run must have read the partitions as they are handed off.
HANDOFF_TOP_READS = $(foreach level,$(HANDOFF_PARTITIONS),$(call handoff_gds,$(level)) \
    $(HANDOFF_VIEWS)/$(level).lef $(call handoff_libs,$(level)))

.PHONY: handoff handoff-inputs handoff-start

handoff-inputs:
	@for file in $(HANDOFF_INPUTS); do \
	    [ -f "$$file" ] || { echo "handoff: missing input $$file, which make signoff writes"; exit 1; }; \
	done
	@echo "handoff: all $(words $(HANDOFF_INPUTS)) inputs present"

handoff-start: handoff-inputs
	rm -rf $(HANDOFF_BUILD)
	mkdir -p $(addprefix $(HANDOFF_BUILD)/,gds lef lib verilog spef sdc pins reports logs)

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

	for corner in $$(HANDOFF_CORNERS); do \
	    cp $$(call handoff_run,$(1))/parasitics/$$$$corner.spef $$(HANDOFF_BUILD)/spef/$(1)_$$$$corner.spef || exit 1; \
	done
	$$(HANDOFF) sdc $(1) --run $$(call handoff_run,$(1)) --out $$(HANDOFF_BUILD)/sdc
	$$(HANDOFF) reports $(1) --run $$(call handoff_run,$(1)) --log $$(HANDOFF_LOGS)/$(1).log \
	    --summary $$(HANDOFF_CHECKS)/power_em/$(1)/summary.json --odb $$(call handoff_odb,$(1)) \
	    --out $$(HANDOFF_BUILD)/reports/$(1)

endef

# Partition Liberty as the top was signed off with it, one session a corner
define handoff_views

.PHONY: handoff-views-$(1)
handoff-views-$(1): handoff-$(1)
	$$(HANDOFF) views $(1) --views $$(HANDOFF_VIEWS) --lef $$(HANDOFF_BUILD)/lef/$(1).lef --out $$(HANDOFF_BUILD)/lib

endef

$(eval $(call handoff_level,forwarding))
$(eval $(call handoff_level,timekeeping))
$(eval $(call handoff_level,helsingor,$$(HANDOFF_TOP_READS)))
$(eval $(call handoff_views,forwarding))
$(eval $(call handoff_views,timekeeping))

# ----------------------------------------------------------------------------
# Pin tables, chip reports and manifest
# ----------------------------------------------------------------------------
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS)) $(addprefix handoff-views-,$(HANDOFF_PARTITIONS))
	python3 checks/pins/pins.py tables --stage 6_final --flow $(or $(FLOW_BUILD),build/flow) \
	    --work $(HANDOFF_BUILD)/logs/pins --out $(HANDOFF_BUILD)/pins
	for table in bonding_table pin_list; do \
	    cmp -s $(HANDOFF_BUILD)/pins/$$table.csv doc/$$table.csv || \
	        { echo "handoff: doc/$$table.csv differs from the final layout; run make bonding-table"; exit 1; }; \
	done

	cp $(HANDOFF_CHECKS)/scan/6_final/report.txt $(HANDOFF_BUILD)/reports/scan.txt
	cp $(call handoff_run,helsingor)/bench/run.test=mbist.log $(HANDOFF_BUILD)/reports/memory_test.log
	$(if $(HANDOFF_FAULTS),cp $(HANDOFF_FAULTS) $(HANDOFF_BUILD)/reports/memory_test_faults.log,\
	    @echo "handoff: make signoff does not run bench-mbist-faults, so no report of it is taken")

	$(HANDOFF) manifest $(HANDOFF_BUILD) $(foreach level,$(HANDOFF_LEVELS),--odb $(level)=$(call handoff_odb,$(level)))
	rm -rf $(HANDOFF_DIR)
	mv $(HANDOFF_BUILD) $(HANDOFF_DIR)
	@echo "handoff: $(HANDOFF_DIR) is complete"
