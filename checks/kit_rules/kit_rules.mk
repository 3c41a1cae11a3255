# ============================================================================
# kit_rules.mk: rules of the kit that the sign-off command does not run
# ============================================================================
# The chip's GDS, with the partitions and SRAMs inside it, is read for
# antenna ratios that count a driver or diode only from the metal joining it
# (check_antenna_gds.py), and for the kit's recommended space beside wide
# TopMetal2 lines (check_topmetal_space.py). Each has a bad input, written
# into the build folder by tests/cases/kit_rules/make_bad_gds.py.

KIT_RULES_WORK := build/kit_rules
KIT_RULES_GDS   = $(CHIP_RESULTS)/helsingor_chip.gds

.PHONY: check-antenna-gds check-antenna-gds-bad-input check-topmetal-space check-topmetal-space-bad-input

# Four threads, so that the run repeats exactly; over half an hour on the chip.
check-antenna-gds:
	python3 checks/kit_rules/check_antenna_gds.py --gds $(KIT_RULES_GDS) --topcell helsingor \
	    --work $(KIT_RULES_WORK)/antenna --threads 4

# One gate whose poly joins 200 um of Metal2 through Metal1, with no diode
check-antenna-gds-bad-input:
	@mkdir -p $(KIT_RULES_WORK)/bad_input
	@set +e; \
	klayout -b -r tests/cases/kit_rules/make_bad_gds.py -rd kind=antenna \
	    -rd output=$(KIT_RULES_WORK)/bad_input/antenna.gds || \
	    { echo "check-antenna-gds-bad-input: the bad layout could not be written"; exit 1; }; \
	out=$$(python3 checks/kit_rules/check_antenna_gds.py --gds $(KIT_RULES_WORK)/bad_input/antenna.gds \
	    --topcell bad --work $(KIT_RULES_WORK)/bad_input/antenna --threads 4 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "check-antenna-gds-bad-input: the bad layout was accepted"; exit 1; fi; \
	echo "$$out" | grep -q '^  FAIL Ant.b: gate .* in bad: [0-9]* on Metal2, against 200$$' || \
	    { echo "check-antenna-gds-bad-input: rejected, but not for the planted gate"; exit 1; }; \
	echo "check-antenna-gds-bad-input: rejected as expected"

check-topmetal-space:
	klayout -b -r checks/kit_rules/check_topmetal_space.py -rd input=$(KIT_RULES_GDS) -rd topcell=helsingor

# Two 10 um TopMetal2 lines 3.0 um apart over 100 um
check-topmetal-space-bad-input:
	@mkdir -p $(KIT_RULES_WORK)/bad_input
	@set +e; \
	klayout -b -r tests/cases/kit_rules/make_bad_gds.py -rd kind=topmetal \
	    -rd output=$(KIT_RULES_WORK)/bad_input/topmetal.gds || \
	    { echo "check-topmetal-space-bad-input: the bad layout could not be written"; exit 1; }; \
	out=$$(klayout -b -r checks/kit_rules/check_topmetal_space.py -rd input=$(KIT_RULES_WORK)/bad_input/topmetal.gds \
	    -rd topcell=bad 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "check-topmetal-space-bad-input: the bad layout was accepted"; exit 1; fi; \
	echo "$$out" | grep -q '^  FAIL space under 5.0 um beside a wide line, from (0.00, 10.00) to (100.00, 13.00)$$' || \
	    { echo "check-topmetal-space-bad-input: rejected, but not for the planted lines"; exit 1; }; \
	echo "check-topmetal-space-bad-input: rejected as expected"
