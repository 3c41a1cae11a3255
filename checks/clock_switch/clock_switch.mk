# ============================================================================
# clock_switch.mk: memory clock switches at rst_n and test starts
# ============================================================================

# The unit bench reads the switches' enables inside its own instances, so it is
# built here with the sign-off simulator rather than by the sign-off bench.

CHECKS_BUILD        ?= build/checks
CLOCK_SWITCH_DIR    ?= $(CHECKS_BUILD)/clock_switch
CLOCK_SWITCH_OLD    := $(CLOCK_SWITCH_DIR)/before_grant
CLOCK_SWITCH_PATCH  := tests/cases/clock_switch/before_grant.patch
CLOCK_SWITCH_FILES  := tb/kit_cells.sv \
                       rtl/common/clock_gate.sv rtl/common/clock_mux.sv rtl/common/reset_synchronizer.sv \
                       rtl/common/reset_stage.sv rtl/common/synchronizer.sv \
                       rtl/top/clock_mux_glitch_free.sv rtl/top/clock_reset.sv rtl/top/crc16_beat.sv \
                       rtl/top/gray_to_binary.sv rtl/top/link_rx.sv rtl/top/link_tx.sv \
                       rtl/top/mbist_controller.sv rtl/top/rx_fifo_control.sv rtl/top/tx_fifo_control.sv \
                       tb/units/memory_clock_switch_tb.sv

# An assertion in the RTL must not stop the run before the counts are printed.
CLOCK_SWITCH_RUN    := +verilator+error+limit+100000

.PHONY: check-clock-switch check-clock-switch-bad-input

# ----------------------------------------------------------------------------
# Bench on the current RTL
# ----------------------------------------------------------------------------

# The simulator exits 0 after $$finish, so the verdict is the last line of the
# run, and any error line or assertion fails the check as well.
check-clock-switch:
	@mkdir -p $(CLOCK_SWITCH_DIR)
	@command -v verilator > /dev/null || { echo "check-clock-switch: FAIL, verilator not found"; exit 1; }
	@verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
	    --Mdir $(CLOCK_SWITCH_DIR)/obj --top-module memory_clock_switch_tb $(CLOCK_SWITCH_FILES) \
	    > $(CLOCK_SWITCH_DIR)/build.log 2>&1 || \
	    { tail -20 $(CLOCK_SWITCH_DIR)/build.log; echo "check-clock-switch: FAIL, build failed"; exit 1; }
	@$(CLOCK_SWITCH_DIR)/obj/Vmemory_clock_switch_tb $(CLOCK_SWITCH_RUN) > $(CLOCK_SWITCH_DIR)/run.log 2>&1; \
	grep -v '^- ' $(CLOCK_SWITCH_DIR)/run.log | grep -v '^-Info' | grep -v '^clock_switch:'; \
	if grep -q '%Error' $(CLOCK_SWITCH_DIR)/run.log; then \
	  grep -m 5 '%Error' $(CLOCK_SWITCH_DIR)/run.log; \
	  echo "check-clock-switch: FAIL, errors in $(CLOCK_SWITCH_DIR)/run.log"; exit 1; fi; \
	grep -v '^- ' $(CLOCK_SWITCH_DIR)/run.log | tail -1 | grep -q '^clock_switch: PASS' || \
	    { grep -v '^- ' $(CLOCK_SWITCH_DIR)/run.log | tail -1; \
	      echo "check-clock-switch: FAIL (log $(CLOCK_SWITCH_DIR)/run.log)"; exit 1; }; \
	grep -v '^- ' $(CLOCK_SWITCH_DIR)/run.log | tail -1; \
	echo "check-clock-switch: PASS"

# ----------------------------------------------------------------------------
# Bench on the switch before the select grant
# ----------------------------------------------------------------------------

# The patch restores the switch without link_held and takes the port out of the
# bench. Those resets must be rejected for enables on together.
check-clock-switch-bad-input:
	@rm -rf $(CLOCK_SWITCH_OLD) && mkdir -p $(CLOCK_SWITCH_OLD)
	@command -v verilator > /dev/null || { echo "check-clock-switch-bad-input: FAIL, verilator not found"; exit 1; }
	@tar -cf - $(CLOCK_SWITCH_FILES) | tar -xf - -C $(CLOCK_SWITCH_OLD)
	@patch -d $(CLOCK_SWITCH_OLD) -p1 --batch --forward < $(CLOCK_SWITCH_PATCH) > $(CLOCK_SWITCH_OLD)/patch.log 2>&1 || \
	    { cat $(CLOCK_SWITCH_OLD)/patch.log; echo "check-clock-switch-bad-input: FAIL, the patch does not apply"; exit 1; }
	@cd $(CLOCK_SWITCH_OLD) && verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	    -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
	    --Mdir obj --top-module memory_clock_switch_tb $(CLOCK_SWITCH_FILES) > build.log 2>&1 || \
	    { tail -20 build.log; echo "check-clock-switch-bad-input: FAIL, build failed"; exit 1; }
	@$(CLOCK_SWITCH_OLD)/obj/Vmemory_clock_switch_tb $(CLOCK_SWITCH_RUN) > $(CLOCK_SWITCH_OLD)/run.log 2>&1; \
	grep -v '^- ' $(CLOCK_SWITCH_OLD)/run.log | grep -v '^clock_switch:'; \
	verdict=$$(grep -v '^- ' $(CLOCK_SWITCH_OLD)/run.log | tail -1); \
	echo "$$verdict"; \
	case "$$verdict" in \
	  "clock_switch: PASS"*) echo "check-clock-switch-bad-input: the switch before the grant was accepted"; exit 1;; \
	  "clock_switch: FAIL, "*" groups with misses") ;; \
	  *) echo "check-clock-switch-bad-input: FAIL, no verdict from the bench"; exit 1;; \
	esac; \
	grep -Eq '^rst_n, link clocks running +[0-9]+ +[1-9]' $(CLOCK_SWITCH_OLD)/run.log || \
	    { echo "check-clock-switch-bad-input: rejected, but not for enables on together"; exit 1; }; \
	echo "check-clock-switch-bad-input: rejected as expected"
