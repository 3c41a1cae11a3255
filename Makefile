# ============================================================================
# Makefile: build, test and sign-off entry points of Helsingor-BTD
# ============================================================================

SHELL   := /bin/bash
LEVELS  := forwarding timekeeping helsingor
SIGNOFF ?= signoff

.PHONY: help ci model bench lint

help:
	@echo "make ci                 continuous-integration checks (the test command)"
	@echo "make bench              signoff design and bench checks on every level"
	@echo "make model              Murphi models of the dedup protocol and pipeline"
	@echo "make synth-LEVEL        synthesis of forwarding, timekeeping or helsingor"
	@echo "make place-LEVEL        floorplan and placement of a level"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	python3 scripts/run_ci.py

bench:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff_bench/$$level || exit 1; \
	done

-include flow/flow.mk
-include model/model.mk
-include checks/*/*.mk

# ----------------------------------------------------------------------------
# Floorplan and scan targets of placed levels
# ----------------------------------------------------------------------------

PLACED_FORWARDING := build/flow/forwarding/results/ihp-sg13g2/forwarding/base/3_place.odb
KIT_LEF           := $(FLOW_HOME)/platforms/ihp-sg13g2/lef

.PHONY: ci-views check-floorplan-forwarding check-floorplan-bad-input

# the partitions placed and their views written, for the early run at the top
ci-views:
	$(MAKE) views-forwarding views-timekeeping ABSTRACT_SOURCE=3_place

check-floorplan-forwarding:
	python3 scripts/check_floorplan.py $(PLACED_FORWARDING) --level forwarding

# The bad floorplan must be rejected for its 25 planted faults, not for a crash.
check-floorplan-bad-input:
	@set +e; \
	out=$$(python3 scripts/check_floorplan.py tests/cases/check_floorplan/forwarding_bad.def --level forwarding \
	    --lef $(KIT_LEF)/sg13g2_tech.lef --lef $(KIT_LEF)/sg13g2_stdcell.lef \
	    --lef $(KIT_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-bad-input: the bad floorplan was accepted"; exit 1; fi; \
	echo "$$out" | grep -q '^check_floorplan: 25 failures$$' || \
	    { echo "check-floorplan-bad-input: rejected, but not for the planted faults"; exit 1; }; \
	echo "check-floorplan-bad-input: rejected as expected"

# ----------------------------------------------------------------------------
# Layout pictures of placed levels
# ----------------------------------------------------------------------------

PICTURE_STAGE ?= 3_place

picture-%:
	mkdir -p build/picture
	LAYOUT_ODB=build/flow/$*/results/ihp-sg13g2/$*/base/$(PICTURE_STAGE).odb \
	LAYOUT_BOXES=build/picture/$*.boxes openroad -exit -no_init scripts/layout_dump.tcl > build/picture/$*.log
	python3 scripts/layout_picture.py build/picture/$*.boxes build/picture/$*_$(PICTURE_STAGE).png 600
