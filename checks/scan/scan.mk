# ============================================================================
# scan.mk: scan shift check through every chain, gate level
# ============================================================================

CHECK_STAGE  ?= 6_final
CHECKS_BUILD ?= build/checks
SCAN_WORK     = $(CHECKS_BUILD)/scan
SCAN_RUN      = CHECKS_BUILD=$(CHECKS_BUILD) python3

.PHONY: check-scan check-scan-bad-input

check-scan:
	$(SCAN_RUN) checks/scan/check_scan.py --stage $(CHECK_STAGE) --work $(SCAN_WORK)/$(CHECK_STAGE)

# The cut chain must be caught by the trace and by the shift, not by a crash.
check-scan-bad-input:
	@set +e; \
	$(SCAN_RUN) checks/scan/break_chain.py --stage $(CHECK_STAGE) --level forwarding --chain 5 --position 40 \
	    --out $(SCAN_WORK)/bad_input/forwarding.v || exit 1; \
	out=$$($(SCAN_RUN) checks/scan/check_scan.py --stage $(CHECK_STAGE) --work $(SCAN_WORK)/bad_input \
	    --netlist forwarding=$(SCAN_WORK)/bad_input/forwarding.v 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "check-scan-bad-input: the cut chain was accepted"; exit 1; fi; \
	echo "$$out" | grep -q '^FAIL chain 5: forwarding segment forks' && \
	echo "$$out" | grep -q '^FAIL chain 5: simulated length' || \
	    { echo "check-scan-bad-input: rejected, but not for the cut chain"; exit 1; }; \
	echo "check-scan-bad-input: rejected as expected"
