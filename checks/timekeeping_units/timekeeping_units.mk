# ============================================================================
# timekeeping_units.mk: unit benches of the servo and pps generator
# ============================================================================

# A holdover at HOLDOVER_TIMEOUT 0xFFFF comes 65,536 ticks after the sample and the second after
# the wrap 0.71 s after the last whole second, both far beyond the chip bench's budget, so these
# benches drive the servo and the pps generator alone, and a third the announce timeout and probe
# interval at their largest values. The bad input puts the 16-bit holdover age and the dropped pps
# carries back into a copy of the RTL under build/, and plants an announce age that must pass the
# timeout, which never happens at 0xFFFF.

CHECKS_BUILD    ?= build/checks
UNIT_SIMULATOR  ?= verilator
UNIT_BENCH_DIR  ?= $(CHECKS_BUILD)/timekeeping_units
UNIT_BAD_PATCH  := tests/cases/timekeeping_units/holdover_age_pps_carry.patch \
                   tests/cases/timekeeping_units/gm_select_age_past_timeout.patch
UNIT_BAD_RTL    := $(UNIT_BENCH_DIR)/faulty/rtl

UNIT_PPS_FILES   = common/clock_gate.sv timekeeping/timekeeping_adder.sv \
                   timekeeping/timekeeping_gated_register.sv timekeeping/pps_generator.sv
UNIT_SERVO_FILES = $(UNIT_PPS_FILES) timekeeping/servo_multiplier.sv timekeeping/time_accumulator.sv \
                   timekeeping/servo.sv
UNIT_TICK_FILES  = common/clock_gate.sv timekeeping/timekeeping_adder.sv \
                   timekeeping/timekeeping_gated_register.sv timekeeping/gm_select.sv \
                   timekeeping/probe_scheduler.sv
UNIT_BENCHES     = servo_holdover_tb pps_wrap_tb tick_limits_tb

.PHONY: check-timekeeping-units check-timekeeping-units-bad-input

# ----------------------------------------------------------------------------
# Build and run one bench: $(1) top, $(2) RTL folder, $(3) files, $(4) folder
# ----------------------------------------------------------------------------

# The simulator exits 0 after $$finish, so the verdict is the bench's last line, and a missing
# simulator, a failed build or a run without a verdict all end without BENCH PASS.
define unit_bench
	@mkdir -p $(4)
	@rm -f $(4)/$(1).log
	@$(UNIT_SIMULATOR) --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique --Mdir $(4)/$(1) --top-module $(1) \
	    tb/kit_cells.sv $(addprefix $(2)/,$(3)) tb/units/$(1).sv \
	    > $(4)/$(1).build.log 2>&1 || \
	    { tail -20 $(4)/$(1).build.log; echo "BENCH FAIL (build)" > $(4)/$(1).log; }
	@[ ! -x $(4)/$(1)/V$(1) ] || timeout 300 $(4)/$(1)/V$(1) > $(4)/$(1).log 2>&1 || true
	@grep -v '^- ' $(4)/$(1).log | grep -v '^ERROR' | grep -v '^BENCH' || true
endef

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-timekeeping-units:
	@rm -rf $(UNIT_BENCH_DIR)/after
	$(call unit_bench,servo_holdover_tb,rtl,$(UNIT_SERVO_FILES),$(UNIT_BENCH_DIR)/after)
	$(call unit_bench,pps_wrap_tb,rtl,$(UNIT_PPS_FILES),$(UNIT_BENCH_DIR)/after)
	$(call unit_bench,tick_limits_tb,rtl,$(UNIT_TICK_FILES),$(UNIT_BENCH_DIR)/after)
	@status=0; \
	for bench in $(UNIT_BENCHES); do \
	  log=$(UNIT_BENCH_DIR)/after/$$bench.log; \
	  if grep -v '^- ' $$log 2>/dev/null | tail -1 | grep -q '^BENCH PASS$$'; then \
	    echo "$$bench: BENCH PASS"; \
	  else \
	    grep -m 10 '^ERROR' $$log; echo "$$bench: FAIL (log $$log)"; status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-timekeeping-units: FAIL"; exit 1; fi; \
	echo "check-timekeeping-units: PASS"

# Every bench must reject the faulty copy, each for its own fault.
check-timekeeping-units-bad-input:
	@rm -rf $(UNIT_BENCH_DIR)/faulty
	@mkdir -p $(UNIT_BAD_RTL)
	@cp -r rtl/common rtl/timekeeping $(UNIT_BAD_RTL)/
	@for change in $(UNIT_BAD_PATCH); do \
	  patch -s -d $(UNIT_BENCH_DIR)/faulty -p1 < $$change || \
	      { echo "check-timekeeping-units-bad-input: $$change does not apply"; exit 1; }; \
	done
	$(call unit_bench,servo_holdover_tb,$(UNIT_BAD_RTL),$(UNIT_SERVO_FILES),$(UNIT_BENCH_DIR)/faulty)
	$(call unit_bench,pps_wrap_tb,$(UNIT_BAD_RTL),$(UNIT_PPS_FILES),$(UNIT_BENCH_DIR)/faulty)
	$(call unit_bench,tick_limits_tb,$(UNIT_BAD_RTL),$(UNIT_TICK_FILES),$(UNIT_BENCH_DIR)/faulty)
	@servo=$(UNIT_BENCH_DIR)/faulty/servo_holdover_tb.log; \
	pps=$(UNIT_BENCH_DIR)/faulty/pps_wrap_tb.log; \
	ticks=$(UNIT_BENCH_DIR)/faulty/tick_limits_tb.log; \
	for log in $$servo $$pps $$ticks; do \
	  if grep -v '^- ' $$log | tail -1 | grep -q '^BENCH PASS$$'; then \
	    echo "check-timekeeping-units-bad-input: $$log accepts the faulty RTL"; exit 1; fi; \
	done; \
	grep -m 1 'HOLDOVER_TIMEOUT ffff: holdover still low' $$servo || \
	    { echo "check-timekeeping-units-bad-input: servo rejected, but not for the holdover at 0xFFFF"; exit 1; }; \
	grep -m 1 'PPS_WIDTH 0: pps rose at 18446744073000000.* ns with no whole second reached' $$pps || \
	    { echo "check-timekeeping-units-bad-input: pps rejected, but not for pulses after the last second"; exit 1; }; \
	grep -m 1 '^ERROR load 400 us before the wrap' $$pps || \
	    { echo "check-timekeeping-units-bad-input: pps rejected, but not for the load into the last second"; exit 1; }; \
	grep -m 1 'ANNOUNCE_TIMEOUT ffff: grandmaster still selected' $$ticks || \
	    { echo "check-timekeeping-units-bad-input: announce ages rejected, but not for 0xFFFF"; exit 1; }; \
	echo "check-timekeeping-units-bad-input: rejected as expected"
