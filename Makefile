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

# ----------------------------------------------------------------------------
# Floorplan and scan targets of placed levels
# ----------------------------------------------------------------------------

PLACED_FORWARDING := build/flow/forwarding/results/ihp-sg13g2/forwarding/base/3_3_place_gp.odb
KIT_LEF           := $(FLOW_HOME)/platforms/ihp-sg13g2/lef

.PHONY: ci-synth-timekeeping ci-synth-helsingor check-floorplan-forwarding check-floorplan-bad-input

ci-synth-timekeeping: synth-timekeeping

ci-synth-helsingor: synth-helsingor

check-floorplan-forwarding:
	python3 scripts/check_floorplan.py $(PLACED_FORWARDING) --level forwarding

check-floorplan-bad-input:
	python3 scripts/check_floorplan.py tests/cases/check_floorplan/forwarding_bad.def --level forwarding \
	    --lef $(KIT_LEF)/sg13g2_tech.lef --lef $(KIT_LEF)/sg13g2_stdcell.lef \
	    --lef $(KIT_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# ----------------------------------------------------------------------------
# Layout pictures of placed levels
# ----------------------------------------------------------------------------

PICTURE_STAGE ?= 3_place

picture-%:
	mkdir -p build/picture
	LAYOUT_ODB=build/flow/$*/results/ihp-sg13g2/$*/base/$(PICTURE_STAGE).odb \
	LAYOUT_BOXES=build/picture/$*.boxes openroad -exit -no_init scripts/layout_dump.tcl > build/picture/$*.log
	python3 scripts/layout_picture.py build/picture/$*.boxes build/picture/$*_$(PICTURE_STAGE).png 600
