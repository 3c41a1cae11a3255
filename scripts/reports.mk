# ============================================================================
# reports.mk: sign-off run reports, unit cell counts, clock cells
# ============================================================================

REPORT_RUN_forwarding  ?= build/signoff/forwarding
REPORT_RUN_timekeeping ?= build/signoff/timekeeping
REPORT_RUN_helsingor   ?= build/signoff/helsingor
REPORT_LEVELS          ?= forwarding timekeeping helsingor
REPORT_BUNDLE_LEVEL    ?= helsingor
REPORT_BUNDLES         ?=
REPORT_BUILD           ?= build/reports
REPORT_JOBS            ?= 4
REPORT_MOVED           ?=
REPORT_ROOT            ?=
REPORT_TABLES          ?= doc/tables
RUN                    ?=
UNIT_BUILD             ?= build/size

REPORT_PLACES     = $(foreach pair,$(REPORT_MOVED),--moved $(pair)) $(if $(REPORT_ROOT),--root $(REPORT_ROOT))
REPORT_EXCEPTIONS = python3 scripts/report_exceptions.py --out $(REPORT_BUILD) --jobs $(REPORT_JOBS) $(REPORT_PLACES)
REPORT_BUNDLE     = python3 scripts/report_bundles.py --out $(REPORT_BUILD) --jobs $(REPORT_JOBS) $(REPORT_PLACES)
REPORT_TABLE      = python3 scripts/report_tables.py

.PHONY: report-exceptions report-bundles report-tables unit-cells
.PHONY: report-exceptions-bad-input report-bundles-bad-input report-tables-bad-input

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# A partition's folder stands in for the top with, for example,
# REPORT_BUNDLE_LEVEL=forwarding REPORT_BUNDLES=tests/cases/reports/partition_bundles.txt
# A copy of a finished run is timed with the partition views it read, as in
# REPORT_MOVED=/work/main/build/flow/views=SNAPSHOT/views, and with the
# constraints of its commit, as in REPORT_ROOT=CHECKOUT.
report-exceptions:
	$(REPORT_EXCEPTIONS) --levels $(REPORT_LEVELS) $(foreach level,$(REPORT_LEVELS),--run $(level)=$(REPORT_RUN_$(level)))

report-bundles:
	$(REPORT_BUNDLE) --run $(REPORT_RUN_$(REPORT_BUNDLE_LEVEL)) $(if $(REPORT_BUNDLES),--bundles $(REPORT_BUNDLES))

# ----------------------------------------------------------------------------
# Document tables
# ----------------------------------------------------------------------------
# Both reports of every level, then the tables of doc/tables, each figure
# marked with the name of the sign-off runs, as in RUN=close-2.
report-tables:
	@test -n "$(RUN)" || { echo "report-tables: name the sign-off runs, as in RUN=close-2"; exit 1; }
	$(REPORT_EXCEPTIONS) --levels $(REPORT_LEVELS) $(foreach level,$(REPORT_LEVELS),--run $(level)=$(REPORT_RUN_$(level)))
	$(foreach level,$(REPORT_LEVELS),$(REPORT_BUNDLE) --out $(REPORT_BUILD)/bundles_$(level) \
	    --run $(REPORT_RUN_$(level)) $(if $(filter helsingor,$(level)),,--partition) &&) true
	$(REPORT_TABLE) --run-name $(RUN) --exceptions $(REPORT_BUILD)/exceptions.json --out $(REPORT_TABLES) \
	    $(foreach level,$(REPORT_LEVELS),--bundles $(level)=$(REPORT_BUILD)/bundles_$(level)/bundles.json)

# ----------------------------------------------------------------------------
# Logic cells by unit
# ----------------------------------------------------------------------------
# Every level synthesized as the flow does and again with its units'
# boundaries kept, the tables written to UNIT_BUILD, as in RUN=size-2.
unit-cells:
	@test -n "$(RUN)" || { echo "unit-cells: name the run, as in RUN=size-2"; exit 1; }
	python3 scripts/unit_cells.py --run-name $(RUN) --out $(UNIT_BUILD)

# ----------------------------------------------------------------------------
# Bad inputs: a missing run folder, then a forwarding run with a false path
# to a missing pin or one that the run never read, or with a misspelt port
# in a bundle or an output budget that the run did not time, and tables
# from a bundle report without its fast corner
# ----------------------------------------------------------------------------
# Each must stop its report for its own fault, with nothing written as a
# result. $(call stopped,TARGET,CASE,FAULT) runs BAD_COMMAND_CASE and looks
# for BAD_MESSAGE_CASE in its output; BAD_TABLE_CASE must not exist after.
REPORT_BAD := $(REPORT_BUILD)/bad_input

define stopped
	@set +e; \
	out=$$($(BAD_COMMAND_$(2)) 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "$(1): $(3) was accepted"; exit 1; fi; \
	echo "$$out" | grep -q -- "$(BAD_MESSAGE_$(2))" || { echo "$(1): stopped, but not for $(3)"; exit 1; }; \
	if [ -e "$(BAD_TABLE_$(2))" ]; then echo "$(1): $(BAD_TABLE_$(2)) was written all the same"; exit 1; fi
endef

BAD_COMMAND_exceptions_run = $(REPORT_EXCEPTIONS) --out $(REPORT_BAD)/missing_run --levels forwarding \
    --run forwarding=tests/cases/reports/no_such_run
BAD_MESSAGE_exceptions_run = ^report-exceptions: cannot run: no run folder tests/cases/reports/no_such_run$$
BAD_TABLE_exceptions_run   = $(REPORT_BAD)/missing_run/exceptions.txt

BAD_COMMAND_missing_pin = $(REPORT_EXCEPTIONS) --out $(REPORT_BAD)/missing_pin --levels forwarding \
    --run forwarding=$(REPORT_RUN_forwarding) --sdc forwarding/func=tests/cases/reports/forwarding_func_missing_pin.sdc
BAD_MESSAGE_missing_pin = forwarding_func_missing_pin.sdc:10: set_false_path -to names nothing on the layout
BAD_TABLE_missing_pin   = $(REPORT_BAD)/missing_pin/exceptions.txt

BAD_COMMAND_extra_path = $(REPORT_EXCEPTIONS) --out $(REPORT_BAD)/extra_path --levels forwarding \
    --run forwarding=$(REPORT_RUN_forwarding) --sdc forwarding/func=tests/cases/reports/forwarding_func_extra_path.sdc
BAD_MESSAGE_extra_path = set_false_path at tests/cases/reports/forwarding_func_extra_path.sdc:10 is not in the run
BAD_TABLE_extra_path   = $(REPORT_BAD)/extra_path/exceptions.txt

BAD_COMMAND_bundles_run = $(REPORT_BUNDLE) --out $(REPORT_BAD)/missing_run --run tests/cases/reports/no_such_run
BAD_MESSAGE_bundles_run = ^report-bundles: cannot run: no run folder tests/cases/reports/no_such_run$$
BAD_TABLE_bundles_run   = $(REPORT_BAD)/missing_run/bundles.txt

BAD_COMMAND_misspelt_port = $(REPORT_BUNDLE) --out $(REPORT_BAD)/misspelt_port --run $(REPORT_RUN_forwarding) \
    --bundles tests/cases/reports/forwarding_bundles_typo.txt
BAD_MESSAGE_misspelt_port = bundle registers: reg_adress\[\*\] matches no port of the layout
BAD_TABLE_misspelt_port   = $(REPORT_BAD)/misspelt_port/bundles.txt

BAD_COMMAND_late_output = $(REPORT_BUNDLE) --out $(REPORT_BAD)/late_output --run $(REPORT_RUN_forwarding) \
    --bundles tests/cases/reports/partition_bundles.txt --sdc func=tests/cases/reports/forwarding_func_late_output.sdc
BAD_MESSAGE_late_output = func slow_1p08V_125C: bundle outputs's worst max path ([-0-9.]* ns) is worse than the run's worst path at reg_ready
BAD_TABLE_late_output   = $(REPORT_BAD)/late_output/bundles.txt

BAD_COMMAND_no_fast = $(REPORT_TABLE) --run-name bad-input --out $(REPORT_BAD)/tables \
    --exceptions tests/cases/reports/exceptions_one_view.json --bundles helsingor=tests/cases/reports/bundles_no_fast.json
BAD_MESSAGE_no_fast = bundle report: 0 entries for bundle ingress, mode func, role fast, not one
BAD_TABLE_no_fast   = $(REPORT_BAD)/tables

report-exceptions-bad-input:
	$(call stopped,$@,exceptions_run,the missing run folder)
	$(call stopped,$@,missing_pin,the false path to a missing pin)
	$(call stopped,$@,extra_path,the false path that the run lacks)
	@echo "$@: all three bad inputs stopped the report as expected"

report-bundles-bad-input:
	$(call stopped,$@,bundles_run,the missing run folder)
	$(call stopped,$@,misspelt_port,the misspelt port)
	$(call stopped,$@,late_output,the output budget that the run did not time)
	@echo "$@: all three bad inputs stopped the report as expected"

report-tables-bad-input:
	$(call stopped,$@,no_fast,the bundle report without a fast corner)
	@echo "$@: the bad input stopped the tables as expected"

# ----------------------------------------------------------------------------
# Clock cells and clock power
# ----------------------------------------------------------------------------
# Clock network cells, clock delay cells and hold buffers of each final
# layout, and the clock network's share of the sign-off power run.
.PHONY: clock-report
clock-report:
	python3 scripts/clock_report.py --flow $(or $(FLOW_BUILD),build/flow) --signoff build/signoff \
	    --work $(REPORT_BUILD)/clock $(if $(RUN),--label $(RUN)) | tee $(REPORT_BUILD)/clock_report.txt
