# ============================================================================
# spares.mk: spare cluster check and its bad input
# ============================================================================

CHECK_STAGE           ?= 6_final
CHECKS_BUILD          ?= build/checks
SPARES_WORK            = $(CHECKS_BUILD)/spares
SPARES_BAD             = $(SPARES_WORK)/bad_input
SPARES_VARIANT         = $(if $(filter 6_final,$(CHECK_STAGE)),$(FINAL_VARIANT_forwarding),base)
SPARES_FORWARDING_ODB  = $(or $(FLOW_BUILD),build/flow)/forwarding/results/ihp-sg13g2/forwarding/$(SPARES_VARIANT)/$(CHECK_STAGE).odb

.PHONY: check-spares check-spares-bad-input

check-spares:
	python3 checks/spares/check_spares.py --stage $(CHECK_STAGE) --flow $(or $(FLOW_BUILD),build/flow) \
	    --work $(SPARES_WORK)

# One spare moved, a ninth load on a tie net, a spare input on a net of the
# design and a mux gone, all in forwarding.
check-spares-bad-input:
	@mkdir -p $(SPARES_BAD)
	@set +e; \
	DAMAGE_ODB=$(SPARES_FORWARDING_ODB) DAMAGE_OUT=$(SPARES_BAD)/forwarding_damaged.odb \
	    openroad -exit -no_init tests/cases/spares/damage_spares.tcl > $(SPARES_BAD)/damage_spares.log 2>&1 || \
	    { echo "check-spares-bad-input: the damaged database could not be made (see $(SPARES_BAD)/damage_spares.log)"; exit 1; }; \
	out=$$(python3 checks/spares/check_spares.py --stage $(CHECK_STAGE) --flow $(or $(FLOW_BUILD),build/flow) \
	    --level forwarding --odb forwarding=$(SPARES_BAD)/forwarding_damaged.odb --work $(SPARES_BAD) 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "check-spares-bad-input: the damaged spares were accepted"; exit 1; fi; \
	for expected in 'spare_c001_xor2_0 moved from .* at placement to ' \
	                'tie net spare_c002_tielo_0_net has 9 loads, at most 8$$' \
	                'spare_c003_buf_0/A is on [^ ]*, not on a tie net of spare_c003$$' \
	                'spare_c004 holds 0 sg13g2_mux2_2, needs 1$$'; do \
	    echo "$$out" | grep -q "^FAIL forwarding: $$expected" || \
	        { echo "check-spares-bad-input: rejected, but not for the planted fault '$$expected'"; exit 1; }; \
	done; \
	echo "check-spares-bad-input: rejected as expected"
