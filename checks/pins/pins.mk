# ============================================================================
# pins.mk: pad ring and partition pin checks, bonding table
# ============================================================================

CHECK_STAGE  ?= 6_final
CHECKS_BUILD ?= build/checks
PINS_WORK     = $(CHECKS_BUILD)/pins
PINS_TOP_ODB  = $(or $(FLOW_BUILD),build/flow)/helsingor/results/ihp-sg13g2/helsingor/$(FINAL_VARIANT_helsingor)/$(CHECK_STAGE).odb

.PHONY: bonding-table check-pins check-pins-bad-input

# doc/bonding_table.csv and doc/pin_list.csv, written from the top's database
bonding-table:
	python3 checks/pins/pins.py tables --stage $(CHECK_STAGE) --flow $(or $(FLOW_BUILD),build/flow) \
	    --work $(PINS_WORK)

check-pins:
	python3 checks/pins/pins.py check --stage $(CHECK_STAGE) --flow $(or $(FLOW_BUILD),build/flow) \
	    --work $(PINS_WORK)

# Two data pads and the two link clocks are swapped with their bond pads.
check-pins-bad-input:
	@mkdir -p $(PINS_WORK)/bad_input
	@set +e; \
	SWAP_ODB=$(PINS_TOP_ODB) SWAP_OUT=$(PINS_WORK)/bad_input/helsingor_swapped.odb \
	    openroad -exit -no_init tests/cases/pins/swap_pads.tcl > $(PINS_WORK)/bad_input/swap_pads.log 2>&1 || \
	    { echo "check-pins-bad-input: the swapped database could not be made (see $(PINS_WORK)/bad_input/swap_pads.log)"; exit 1; }; \
	out=$$(python3 checks/pins/pins.py check --stage $(CHECK_STAGE) --flow $(or $(FLOW_BUILD),build/flow) \
	    --odb $(PINS_WORK)/bad_input/helsingor_swapped.odb --work $(PINS_WORK)/bad_input 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "check-pins-bad-input: the swapped pads were accepted"; exit 1; fi; \
	for expected in 'pad 18 (west slot 7): rx_data\[12\] is placed where the interface lists rx_data\[3\]' \
	                'signal rx_clk is on the east side, the interface gives west' \
	                'doc/bonding_table.csv differs from the database'; do \
	    echo "$$out" | grep -q "^FAIL $$expected" || \
	        { echo "check-pins-bad-input: rejected, but not for the swapped pads"; exit 1; }; \
	done; \
	echo "check-pins-bad-input: rejected as expected"
