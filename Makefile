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
# finished with seal ring and fill, then the sign-off command on each level and
# the project's own checks. Each partition's sign-off starts once its layout is
# done, and the checks that read only layouts start with the finished chip. The
# top's sign-off waits for both partitions' runs, whose folders its LVS reads.
# A failing level or check does not stop the others, and the target fails at
# the end. Run it with -j4 to take the branches side by side. The own checks run
# one at a time: check-flat-timing and check-skew time the same sessions in one
# folder, where a check removes a session it did not finish. Side by side, on a
# loaded machine, four sessions of each ran out of time (a clean run at commit
# 56a917d).

OWN_CHECKS_LAYOUT := check-scan check-scan-bad-input check-xcheck check-xcheck-bad-input \
                     check-flat-timing check-flat-timing-bad-input check-skew \
                     check-utilization check-utilization-bad-input check-pins check-pins-bad-input \
                     check-mbist-faults check-mbist-faults-bad-input check-spares check-spares-bad-input \
                     check-pdn-log check-pdn-log-bad-input check-timekeeping-units \
                     check-timekeeping-units-bad-input check-clock-switch check-clock-switch-bad-input \
                     check-topmetal-space check-topmetal-space-bad-input check-antenna-gds \
                     check-antenna-gds-bad-input
OWN_CHECKS_RUNS   := check-em check-em-bad-input check-ir-sum check-ir-sum-bad-input
OWN_CHECKS        := $(OWN_CHECKS_LAYOUT) $(OWN_CHECKS_RUNS)
SIGNOFF_STATUS    := build/signoff_logs/status

.PHONY: signoff layouts signoff-levels own-checks signoff-start
.PHONY: signoff-run signoff-branch-forwarding signoff-branch-timekeeping signoff-branch-helsingor
.PHONY: own-checks-layout own-checks-runs

layouts:
	$(MAKE) views-forwarding views-timekeeping
	$(MAKE) chip-nwell

signoff-%:
	mkdir -p build/signoff_logs
	set -o pipefail; $(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff_logs/$*.log

signoff-levels:
	status=0; \
	$(MAKE) -k -j2 signoff-forwarding signoff-timekeeping || status=1; \
	$(MAKE) signoff-helsingor || status=1; \
	exit $$status

own-checks:
	$(MAKE) -j1 -k $(OWN_CHECKS)

# Branches of make signoff, each noting a failure in the status folder
signoff-start:
	rm -rf $(SIGNOFF_STATUS)
	mkdir -p $(SIGNOFF_STATUS)

signoff-branch-forwarding: views-forwarding | signoff-start
	$(MAKE) signoff-forwarding || touch $(SIGNOFF_STATUS)/forwarding.failed

signoff-branch-timekeeping: views-timekeeping | signoff-start
	$(MAKE) signoff-timekeeping || touch $(SIGNOFF_STATUS)/timekeeping.failed

signoff-branch-helsingor: chip-nwell signoff-branch-forwarding signoff-branch-timekeeping | signoff-start
	$(MAKE) signoff-helsingor || touch $(SIGNOFF_STATUS)/helsingor.failed

own-checks-layout: chip-nwell | signoff-start
	$(MAKE) -j1 -k $(OWN_CHECKS_LAYOUT) || touch $(SIGNOFF_STATUS)/own-checks-layout.failed

own-checks-runs: signoff-branch-helsingor | signoff-start
	$(MAKE) -j1 -k $(OWN_CHECKS_RUNS) || touch $(SIGNOFF_STATUS)/own-checks-runs.failed

signoff-run: signoff-branch-helsingor own-checks-layout own-checks-runs

signoff:
	status=0; \
	$(MAKE) signoff-run || status=1; \
	for level in $(LEVELS); do \
	    grep -h '^SIGNOFF ' build/signoff_logs/$$level.log 2>/dev/null | tail -1 | sed "s/^/$$level: /" || \
	        echo "$$level: no sign-off verdict"; \
	done; \
	for failed in $(SIGNOFF_STATUS)/*.failed; do \
	    [ -e "$$failed" ] || continue; echo "failed: $$(basename $$failed .failed)"; status=1; \
	done; \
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
