# ============================================================================
# reports.mk: exception and port bundle reports of sign-off runs
# ============================================================================

REPORT_RUN_forwarding  ?= build/signoff/forwarding
REPORT_RUN_timekeeping ?= build/signoff/timekeeping
REPORT_RUN_helsingor   ?= build/signoff/helsingor
REPORT_LEVELS          ?= forwarding timekeeping helsingor
REPORT_BUNDLE_LEVEL    ?= helsingor
REPORT_BUNDLES         ?=
REPORT_BUILD           ?= build/reports
REPORT_JOBS            ?= 4

REPORT_EXCEPTIONS = python3 scripts/report_exceptions.py --out $(REPORT_BUILD) --jobs $(REPORT_JOBS)
REPORT_BUNDLE     = python3 scripts/report_bundles.py --out $(REPORT_BUILD) --jobs $(REPORT_JOBS)

.PHONY: report-exceptions report-bundles report-exceptions-bad-input report-bundles-bad-input

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# A partition's folder stands in for the top with, for example,
# REPORT_BUNDLE_LEVEL=forwarding REPORT_BUNDLES=tests/cases/reports/partition_bundles.txt
report-exceptions:
	$(REPORT_EXCEPTIONS) --levels $(REPORT_LEVELS) $(foreach level,$(REPORT_LEVELS),--run $(level)=$(REPORT_RUN_$(level)))

report-bundles:
	$(REPORT_BUNDLE) --run $(REPORT_RUN_$(REPORT_BUNDLE_LEVEL)) $(if $(REPORT_BUNDLES),--bundles $(REPORT_BUNDLES))

# ----------------------------------------------------------------------------
# Bad inputs: a missing run folder, then a forwarding run with a false path
# to a missing pin, or with a misspelt port in a bundle
# ----------------------------------------------------------------------------
# Each must stop the report for its own fault, with nothing written as a result.
REPORT_BAD := $(REPORT_BUILD)/bad_input

report-exceptions-bad-input:
	@set +e; \
	out=$$($(REPORT_EXCEPTIONS) --out $(REPORT_BAD)/missing_run --levels forwarding \
	    --run forwarding=tests/cases/reports/no_such_run 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "report-exceptions-bad-input: the missing run folder was accepted"; exit 1; fi; \
	echo "$$out" | grep -q '^report-exceptions: cannot run: no run folder tests/cases/reports/no_such_run$$' || \
	    { echo "report-exceptions-bad-input: stopped, but not for the missing run folder"; exit 1; }
	@set +e; \
	out=$$($(REPORT_EXCEPTIONS) --out $(REPORT_BAD)/missing_pin --levels forwarding \
	    --run forwarding=$(REPORT_RUN_forwarding) \
	    --sdc forwarding/func=tests/cases/reports/forwarding_func_missing_pin.sdc 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "report-exceptions-bad-input: the false path to a missing pin was accepted"; exit 1; fi; \
	echo "$$out" | grep -q 'forwarding_func_missing_pin.sdc:10: set_false_path -to names nothing on the layout' || \
	    { echo "report-exceptions-bad-input: stopped, but not for the missing pin"; exit 1; }; \
	if [ -e $(REPORT_BAD)/missing_pin/exceptions.txt ]; then \
	    echo "report-exceptions-bad-input: a table was written all the same"; exit 1; fi
	@echo "report-exceptions-bad-input: both bad inputs stopped the report as expected"

report-bundles-bad-input:
	@set +e; \
	out=$$($(REPORT_BUNDLE) --out $(REPORT_BAD)/missing_run --run tests/cases/reports/no_such_run 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "report-bundles-bad-input: the missing run folder was accepted"; exit 1; fi; \
	echo "$$out" | grep -q '^report-bundles: cannot run: no run folder tests/cases/reports/no_such_run$$' || \
	    { echo "report-bundles-bad-input: stopped, but not for the missing run folder"; exit 1; }
	@set +e; \
	out=$$($(REPORT_BUNDLE) --out $(REPORT_BAD)/misspelt_port --run $(REPORT_RUN_forwarding) \
	    --bundles tests/cases/reports/forwarding_bundles_typo.txt 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "report-bundles-bad-input: the misspelt port was accepted"; exit 1; fi; \
	echo "$$out" | grep -q 'bundle registers: reg_adress\[\*\] matches no port of the layout' || \
	    { echo "report-bundles-bad-input: stopped, but not for the misspelt port"; exit 1; }; \
	if [ -e $(REPORT_BAD)/misspelt_port/bundles.txt ]; then \
	    echo "report-bundles-bad-input: a table was written all the same"; exit 1; fi
	@echo "report-bundles-bad-input: both bad inputs stopped the report as expected"
