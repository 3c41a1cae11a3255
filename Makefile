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
	@echo "make final-LEVEL        a level through routing to its GDS"
	@echo "make signoff            every level to GDS, the sign-off command and the own checks"
	@echo "make handoff            hand-off views from the layouts and runs of make signoff"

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
-include handoff/handoff.mk
-include scripts/reports.mk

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
# Sign-off from a clean checkout
# ----------------------------------------------------------------------------
# Every level to GDS, the partitions' views from their final layouts, the chip
# finished with seal ring and fill, then the sign-off command on each level
# (partitions first) and the project's own checks. A failing level does not
# stop the others, and the target fails at the end.

OWN_CHECKS := check-scan check-scan-bad-input check-xcheck check-xcheck-bad-input \
              check-flat-timing check-flat-timing-bad-input check-skew \
              check-utilization check-utilization-bad-input check-em check-em-bad-input \
              check-ir-sum check-ir-sum-bad-input check-pins check-pins-bad-input \
              check-mbist-faults check-mbist-faults-bad-input

.PHONY: signoff layouts signoff-levels own-checks

layouts:
	$(MAKE) views-forwarding views-timekeeping
	$(MAKE) chip-gds

signoff-%:
	mkdir -p build/signoff_logs
	set -o pipefail; $(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff_logs/$*.log

signoff-levels:
	status=0; \
	$(MAKE) -k -j2 signoff-forwarding signoff-timekeeping || status=1; \
	$(MAKE) signoff-helsingor || status=1; \
	exit $$status

own-checks:
	$(MAKE) -k $(OWN_CHECKS)

signoff: layouts
	status=0; \
	$(MAKE) signoff-levels || status=1; \
	$(MAKE) own-checks || status=1; \
	for level in $(LEVELS); do grep -h '^SIGNOFF ' build/signoff_logs/$$level.log | tail -1 | sed "s/^/$$level: /"; done; \
	exit $$status

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------

PICTURE_STAGE ?= 3_place

.PHONY: picture-chip

picture-%:
	mkdir -p build/picture
	LAYOUT_ODB=build/flow/$*/results/ihp-sg13g2/$*/base/$(PICTURE_STAGE).odb \
	LAYOUT_BOXES=build/picture/$*.boxes openroad -exit -no_init scripts/layout_dump.tcl > build/picture/$*.log
	python3 scripts/layout_picture.py build/picture/$*.boxes build/picture/$*_$(PICTURE_STAGE).png 600

# The finished chip from its GDS, with every metal, the pads and the seal ring
picture-chip:
	mkdir -p build/picture
	klayout -b -r scripts/gds_picture.py -rd input=$(CHIP_RESULTS)/helsingor_chip.gds \
	    -rd output=build/picture/helsingor_chip.png -rd width=600
