# ============================================================================
# model.mk: Murphi model checks of the duplicate drop
# ============================================================================

MODEL_SOURCE  ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

.PHONY: model model-protocol model-pipeline model-counterexamples model-test model-cases

model: model-protocol model-pipeline model-counterexamples

# ============================================================================
# Verifier build and run
# ============================================================================

# $(1) name, $(2) Murphi source, $(3) threads
define model_build
	command -v $(RUMUR) > /dev/null || { echo "FAIL: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --threads $(3) --output $(MODEL_BUILD)/$(1).c $(2)
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

# A passing model must finish inside the timeout with no error.
# $(1) name
define model_pass
	$(call model_build,$(1),$(MODEL_SOURCE)/$(1).m,$(MODEL_THREADS))
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 \
	  || { tail -n 40 $(MODEL_BUILD)/$(1).log; echo "FAIL $(1)"; exit 1; }
	grep -A 2 "State Space Explored" $(MODEL_BUILD)/$(1).log | tail -n 1
	echo "PASS $(1)"
endef

# A variant must fail with the stated error, which shows that the check
# can see the fault. One thread gives the shortest trace and a fixed order
# of errors.
# $(1) variant name, $(2) model, $(3) sed script, $(4) expected error text
define model_variant
	sed -e '$(3)' $(MODEL_SOURCE)/$(2).m > $(MODEL_BUILD)/$(1).m
	cmp -s $(MODEL_SOURCE)/$(2).m $(MODEL_BUILD)/$(1).m && { echo "FAIL $(1): edit did not apply"; exit 1; } || true
	$(call model_build,$(1),$(MODEL_BUILD)/$(1).m,1)
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 \
	  && { echo "FAIL $(1): no error found"; exit 1; } || true
	grep -q "$(4)" $(MODEL_BUILD)/$(1).log \
	  || { tail -n 20 $(MODEL_BUILD)/$(1).log; echo "FAIL $(1): expected '$(4)'"; exit 1; }
	echo "PASS $(1) fails with '$(4)'"
endef

$(MODEL_BUILD):
	mkdir -p $@

# ============================================================================
# Models
# ============================================================================

model-protocol: | $(MODEL_BUILD)
	@$(call model_pass,dedup_protocol)

model-pipeline: | $(MODEL_BUILD)
	@$(call model_pass,dedup_pipeline)

# ============================================================================
# Counterexamples
# ============================================================================

model-counterexamples: | $(MODEL_BUILD)
	@$(call model_variant,protocol_late_copy_own_plane,dedup_protocol,s/REORDER    : 2;/REORDER    : 3;/,first copy of a sequence dropped)
	@$(call model_variant,protocol_late_copy_other_plane,dedup_protocol,s/REORDER    : 2;/REORDER    : 3;/;/first copy of a sequence dropped/d,sequence forwarded twice)
	@$(call model_variant,protocol_long_gap,dedup_protocol,s/GAP        : 5;/GAP        : 6;/,first copy of a sequence dropped)
	@$(call model_variant,protocol_no_invalidation,dedup_protocol,s/INVALIDATE : true;/INVALIDATE : false;/,first copy of a sequence dropped)
	@$(call model_variant,pipeline_header_not_gated,dedup_pipeline,s/HEADER_GATED    : true;/HEADER_GATED    : false;/,write-back outside its cycle)
	@$(call model_variant,pipeline_beat_gaps,dedup_pipeline,s/BUBBLES         : false;/BUBBLES         : true;/,write-back later than 8 cycles)
	@$(call model_variant,pipeline_short_messages,dedup_pipeline,s/BEATS           : 6;/BEATS           : 2;/;s/HEADER_SPACING  : 8;/HEADER_SPACING  : 3;/;/write-back outside its cycle/d,window read and write-back in one cycle)
	@$(call model_variant,pipeline_short_messages_data,dedup_pipeline,s/BEATS           : 6;/BEATS           : 2;/;s/HEADER_SPACING  : 8;/HEADER_SPACING  : 3;/;/write-back outside its cycle/d;/window read before the previous write-back/d;/window read and write-back in one cycle/d,stale window read)
	@$(call model_variant,pipeline_buffer_8,dedup_pipeline,s/BUFFER          : 9;/BUFFER          : 8;/,header held back without an egress stall)

# ============================================================================
# Reference model
# ============================================================================

model-test:
	python3 $(MODEL_SOURCE)/test_model.py

model-cases:
	python3 $(MODEL_SOURCE)/make_cases.py --out tests/cases
