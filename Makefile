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
