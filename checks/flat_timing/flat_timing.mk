# ============================================================================
# flat_timing.mk: flat timing and clock insertion across the levels
# ============================================================================

FLAT_STAGE                  ?= 6_final
FLAT_STAGE_HELSINGOR        ?= $(FLAT_STAGE)
FLAT_STAGE_FORWARDING       ?= $(FLAT_STAGE)
FLAT_STAGE_TIMEKEEPING      ?= $(FLAT_STAGE)
FLAT_PARASITICS             ?= extract
FLAT_PARASITICS_HELSINGOR   ?= $(FLAT_PARASITICS)
FLAT_PARASITICS_FORWARDING  ?= $(FLAT_PARASITICS)
FLAT_PARASITICS_TIMEKEEPING ?= $(FLAT_PARASITICS)
FLAT_CLOCKS                 ?= propagated
FLAT_JOBS                   ?= 4
FLAT_BUILD                  := build/checks/flat_timing
FLAT_CHECK                  := python3 checks/flat_timing/flat_timing.py

FLAT_ARGS = --stage-of helsingor=$(FLAT_STAGE_HELSINGOR) --stage-of forwarding=$(FLAT_STAGE_FORWARDING) \
            --stage-of timekeeping=$(FLAT_STAGE_TIMEKEEPING) \
            --parasitics-of helsingor=$(FLAT_PARASITICS_HELSINGOR) \
            --parasitics-of forwarding=$(FLAT_PARASITICS_FORWARDING) \
            --parasitics-of timekeeping=$(FLAT_PARASITICS_TIMEKEEPING) \
            --clocks $(FLAT_CLOCKS) --jobs $(FLAT_JOBS)

.PHONY: check-flat-timing check-skew check-flat-timing-bad-input

# ----------------------------------------------------------------------------
# Flat timing and insertion delay, every mode at the slow and fast corners
# ----------------------------------------------------------------------------
check-flat-timing:
	$(FLAT_CHECK) timing $(FLAT_ARGS) --report $(FLAT_BUILD)/flat_timing.txt

check-skew:
	$(FLAT_CHECK) skew $(FLAT_ARGS) --report $(FLAT_BUILD)/skew.txt

# ----------------------------------------------------------------------------
# Bad inputs: a tightened core clock, the timekeeping netlist left out,
# clk_core held at the forwarding partition's clock pin, and a latency table
# whose top is spread and whose forwarding registers are late
# ----------------------------------------------------------------------------
# Each must be rejected for its own fault, not because the check cannot run.
FLAT_BAD                    := $(FLAT_BUILD)/bad_input

check-flat-timing-bad-input:
	@mkdir -p $(FLAT_BAD)
	@sed -e '/create_clock -name clk_core -period 7.518/s/7.518/3.000/' constraints/helsingor.sdc \
	    > $(FLAT_BAD)/helsingor.sdc
	@grep -q 'clk_core -period 3.000' $(FLAT_BAD)/helsingor.sdc || \
	    { echo "check-flat-timing-bad-input: the core clock could not be tightened"; exit 1; }
	@printf 'set ::sdc_mode func\nsource $(FLAT_BAD)/helsingor.sdc\n' > $(FLAT_BAD)/helsingor_func.sdc
	@set +e; \
	out=$$($(FLAT_CHECK) timing $(FLAT_ARGS) --modes func --corners slow_1p08V_125C \
	    --sdc func=$(FLAT_BAD)/helsingor_func.sdc --build $(FLAT_BAD)/tight_clock 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "check-flat-timing-bad-input: the tightened clock passed"; exit 1; fi; \
	echo "$$out" | grep -q 'cannot run' && \
	    { echo "check-flat-timing-bad-input: the tightened clock was not timed"; exit 1; }; \
	echo "$$out" | grep -q '^  func/slow_1p08V_125C: .*setup slack -' || \
	    { echo "check-flat-timing-bad-input: the tightened clock failed, but not on setup"; exit 1; }
	@set +e; \
	out=$$($(FLAT_CHECK) timing $(FLAT_ARGS) --modes func --corners slow_1p08V_125C \
	    --omit timekeeping --build $(FLAT_BAD)/missing_partition 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "check-flat-timing-bad-input: the missing partition passed"; exit 1; fi; \
	echo "$$out" | grep -q 'link: .*timekeeping' || \
	    { echo "check-flat-timing-bad-input: the missing partition failed, but not at the link"; exit 1; }
	@printf 'set ::sdc_mode func\nsource constraints/helsingor.sdc\nset_case_analysis 0 [get_pins u_forwarding/clk_core]\n' \
	    > $(FLAT_BAD)/helsingor_func_held.sdc
	@set +e; \
	out=$$($(FLAT_CHECK) skew $(FLAT_ARGS) --modes func --corners slow_1p08V_125C \
	    --sdc func=$(FLAT_BAD)/helsingor_func_held.sdc --build $(FLAT_BAD)/held_clock 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "check-flat-timing-bad-input: the held clock passed the skew check"; exit 1; fi; \
	echo "$$out" | grep -q 'clk_core reaches no register in forwarding' || \
	    { echo "check-flat-timing-bad-input: the held clock failed, but not for the unclocked partition"; exit 1; }
	@set +e; \
	out=$$($(FLAT_CHECK) balance --latency-table tests/cases/flat_timing/latency_unbalanced.tsv 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "check-flat-timing-bad-input: the unbalanced clock passed"; exit 1; fi; \
	echo "$$out" | grep -q 'clk_core spread 0.750 ns in top' && \
	echo "$$out" | grep -q 'clk_core mean of forwarding +0.560 ns' || \
	    { echo "check-flat-timing-bad-input: the unbalanced clock failed, but not on its spread and offset"; exit 1; }
	@echo "check-flat-timing-bad-input: all four bad inputs rejected as expected"
