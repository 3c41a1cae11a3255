# ============================================================================
# pdn_log.mk: grid generator messages in the flow's logs
# ============================================================================

.PHONY: check-pdn-log check-pdn-log-bad-input

check-pdn-log:
	python3 checks/pdn_log/check_pdn_log.py --flow $(or $(FLOW_BUILD),build/flow)

# The release 1.0 grid log of the top, with its 64 missing vias, must fail.
check-pdn-log-bad-input:
	@set +e; \
	out=$$(python3 checks/pdn_log/check_pdn_log.py --flow $(or $(FLOW_BUILD),build/flow) \
	    --logs helsingor=tests/cases/pdn_log 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "check-pdn-log-bad-input: the bad log was accepted"; exit 1; fi; \
	echo "$$out" | grep -q 'helsingor: 2_4_floorplan_pdn.log:[0-9]*: \[WARNING PDN-0110\]' || \
	    { echo "check-pdn-log-bad-input: rejected, but not for the missing vias"; exit 1; }; \
	echo "check-pdn-log-bad-input: rejected as expected"
