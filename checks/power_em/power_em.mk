# ============================================================================
# power_em.mk: current density and summed IR drop checks
# ============================================================================

CHECK_STAGE   ?= 6_final
CHECKS_BUILD  ?= build/checks
CHECK_THREADS ?= 4
SIGNOFF_RUNS  ?= build/signoff
POWER_EM_WORK  = $(CHECKS_BUILD)/power_em
POWER_EM_CASES = tests/cases/power_em

power_em_summaries = $(foreach level,helsingor forwarding timekeeping,$(POWER_EM_WORK)/$(level)/summary.json)

.PHONY: power-grid-forwarding power-grid-timekeeping power-grid-helsingor
.PHONY: check-em check-ir-sum check-em-bad-input check-ir-sum-bad-input

# ----------------------------------------------------------------------------
# Currents and drops per level
# ----------------------------------------------------------------------------
power-grid-forwarding power-grid-timekeeping:
	python3 checks/power_em/power_grid.py $(subst power-grid-,,$@) --stage $(CHECK_STAGE) \
	    --flow $(or $(FLOW_BUILD),build/flow) --signoff $(SIGNOFF_RUNS) --out $(POWER_EM_WORK) --threads $(CHECK_THREADS)

# The top draws each partition's own power through its pins.
power-grid-helsingor: power-grid-forwarding power-grid-timekeeping
	python3 checks/power_em/power_grid.py helsingor --stage $(CHECK_STAGE) \
	    --flow $(or $(FLOW_BUILD),build/flow) --signoff $(SIGNOFF_RUNS) --out $(POWER_EM_WORK) --threads $(CHECK_THREADS)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-em: power-grid-helsingor
	python3 checks/power_em/check_em.py $(power_em_summaries)

check-ir-sum: power-grid-helsingor
	python3 checks/power_em/check_ir_sum.py --stage $(CHECK_STAGE) $(power_em_summaries)

# Two hand-written segments exceed their limits, one metal and one via. In the
# second case one VDD pad carries more than its rating, and in the third the
# loads draw more than the same feed points carry. In the fourth a rail's stub
# into a cell pin and a segment inside a macro pin exceed their limits.
check-em-bad-input:
	@set +e; \
	out=$$(python3 checks/power_em/check_em.py $(POWER_EM_CASES)/em_over_limit/summary.json 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "check-em-bad-input: the currents above the limit were accepted"; exit 1; fi; \
	echo "$$out" | grep -q '^check_em: 2 failures$$' || \
	    { echo "check-em-bad-input: rejected, but not for the two planted segments"; exit 1; }; \
	out=$$(python3 checks/power_em/check_em.py $(POWER_EM_CASES)/pad_over_rating/summary.json 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "check-em-bad-input: the pad above its rating was accepted"; exit 1; fi; \
	echo "$$out" | grep -q '^FAIL pad_over_rating VDD pad u_pad_vdd_a: 1200 mA above 1040 mA$$' && \
	    echo "$$out" | grep -q '^check_em: 1 failures$$' || \
	    { echo "check-em-bad-input: rejected, but not for the planted pad"; exit 1; }; \
	out=$$(python3 checks/power_em/check_em.py $(POWER_EM_CASES)/feed_short/summary.json 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "check-em-bad-input: the missing feed current was accepted"; exit 1; fi; \
	echo "$$out" | grep -q '^FAIL the check could not run: feed_short: the VDD feed points carry 1500.00 mA of the 1666.67 mA' || \
	    { echo "check-em-bad-input: rejected, but not for the missing feed current"; exit 1; }; \
	out=$$(python3 checks/power_em/check_em.py $(POWER_EM_CASES)/pins_over_limit/summary.json 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "check-em-bad-input: the currents in pins above the limit were accepted"; exit 1; fi; \
	echo "$$out" | grep -q '^FAIL pins_over_limit VDD cell pin: 0.6 mA, 1.36 mA/um on Metal1' && \
	    echo "$$out" | grep -q '^FAIL pins_over_limit VSS macro pin: 5 mA, 2.5 mA/um on Metal4' && \
	    echo "$$out" | grep -q '^check_em: 2 failures$$' || \
	    { echo "check-em-bad-input: rejected, but not for the two planted pin segments"; exit 1; }; \
	echo "check-em-bad-input: rejected as expected"

# The hand-written VDD drops add up to 3.1%, with forwarding's above its 1%
# share. In the second case only forwarding's share is exceeded, and in the
# third a level is missing.
check-ir-sum-bad-input:
	@set +e; \
	out=$$(python3 checks/power_em/check_ir_sum.py $(POWER_EM_CASES)/ir_sum_over/*.json 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "check-ir-sum-bad-input: the drops above the limit were accepted"; exit 1; fi; \
	echo "$$out" | grep -q '^FAIL VDD: the drops in series reach 3.100%' && \
	    echo "$$out" | grep -q '^FAIL VDD: forwarding drops 1.200% of the supply, above its share of 1%$$' && \
	    echo "$$out" | grep -q '^check_ir_sum: 2 failures$$' || \
	    { echo "check-ir-sum-bad-input: rejected, but not for the planted VDD drops"; exit 1; }; \
	out=$$(python3 checks/power_em/check_ir_sum.py $(POWER_EM_CASES)/ir_share_over/*.json 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "check-ir-sum-bad-input: the drop above its share was accepted"; exit 1; fi; \
	echo "$$out" | grep -q '^FAIL VDD: forwarding drops 1.300% of the supply, above its share of 1%$$' && \
	    echo "$$out" | grep -q '^check_ir_sum: 1 failures$$' || \
	    { echo "check-ir-sum-bad-input: rejected, but not for the planted share"; exit 1; }; \
	out=$$(python3 checks/power_em/check_ir_sum.py $(POWER_EM_CASES)/ir_share_over/helsingor.json \
	    $(POWER_EM_CASES)/ir_share_over/forwarding.json 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "check-ir-sum-bad-input: the missing level was accepted"; exit 1; fi; \
	echo "$$out" | grep -q '^FAIL the check could not run: no summary of timekeeping$$' || \
	    { echo "check-ir-sum-bad-input: rejected, but not for the missing level"; exit 1; }; \
	echo "check-ir-sum-bad-input: rejected as expected"
