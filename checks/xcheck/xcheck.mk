# ============================================================================
# xcheck.mk: unknown control outputs after reset, RTL and gate level
# ============================================================================

CHECK_STAGE   ?= 6_final
CHECKS_BUILD  ?= build/checks
XCHECK_CYCLES ?= 500
XCHECK_WORK    = $(CHECKS_BUILD)/xcheck
XCHECK_RUN     = CHECKS_BUILD=$(CHECKS_BUILD) python3 checks/xcheck/check_xcheck.py --cycles $(XCHECK_CYCLES)

.PHONY: check-xcheck check-xcheck-rtl check-xcheck-gate check-xcheck-bad-input

check-xcheck:
	@status=0; \
	$(MAKE) --no-print-directory check-xcheck-rtl || status=1; \
	$(MAKE) --no-print-directory check-xcheck-gate || status=1; \
	exit $$status

check-xcheck-rtl:
	$(XCHECK_RUN) --view rtl --work $(XCHECK_WORK)/rtl

check-xcheck-gate:
	$(XCHECK_RUN) --view gate --stage $(CHECK_STAGE) --work $(XCHECK_WORK)/$(CHECK_STAGE)

# The pulse output without its reset must be caught as unknown, not as a crash.
check-xcheck-bad-input:
	@set +e; \
	python3 checks/xcheck/drop_reset.py --unit rtl/timekeeping/pps_generator.sv --register pps \
	    --out $(XCHECK_WORK)/bad_input/pps_generator.sv || exit 1; \
	out=$$($(XCHECK_RUN) --view rtl --work $(XCHECK_WORK)/bad_input \
	    --replace rtl/timekeeping/pps_generator.sv=$(XCHECK_WORK)/bad_input/pps_generator.sv 2>&1); \
	status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "check-xcheck-bad-input: the missing reset was accepted"; exit 1; fi; \
	echo "$$out" | grep -q '^FAIL pps is x' || \
	    { echo "check-xcheck-bad-input: rejected, but not for the missing reset"; exit 1; }; \
	echo "check-xcheck-bad-input: rejected as expected"
