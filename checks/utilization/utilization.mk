# ============================================================================
# utilization.mk: flat utilization check and its bad input
# ============================================================================

CHECK_STAGE  ?= 6_final
CHECKS_BUILD ?= build/checks

.PHONY: check-utilization check-utilization-bad-input

check-utilization:
	python3 checks/utilization/check_utilization.py --stage $(CHECK_STAGE) \
	    --flow $(or $(FLOW_BUILD),build/flow) --work $(CHECKS_BUILD)/utilization

# A damaged partition database must stop the check, not be counted as empty.
check-utilization-bad-input:
	@set +e; \
	out=$$(python3 checks/utilization/check_utilization.py --stage $(CHECK_STAGE) \
	    --flow $(or $(FLOW_BUILD),build/flow) --work $(CHECKS_BUILD)/utilization/bad_input \
	    --odb forwarding=tests/cases/utilization/damaged.odb 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "check-utilization-bad-input: the damaged database was accepted"; exit 1; fi; \
	echo "$$out" | grep -q 'could not read tests/cases/utilization/damaged.odb' || \
	    { echo "check-utilization-bad-input: rejected, but not for the damaged database"; exit 1; }; \
	echo "check-utilization-bad-input: rejected as expected"
