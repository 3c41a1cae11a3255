# ============================================================================
# mbist_faults.mk: memory test bench with planted stuck bits
# ============================================================================

# The fault bench forces the macro models by hierarchical path, which the
# sign-off bench must not do, so it is built here with the same simulator.

CHECKS_BUILD     ?= build/checks
PDK_ROOT         ?= /opt/pdk
FAULT_BENCH_DIR  ?= $(CHECKS_BUILD)/mbist_faults
FAULT_BENCH      := $(FAULT_BENCH_DIR)/obj/Vhelsingor_fault_tb
FAULT_BENCH_RUN  := +test=mbist_faults +period_ns=7.518
KIT_SRAM_MODELS  := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
                      RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                      RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
HELSINGOR_RTL     = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/helsingor.json"))["files"]))')

.PHONY: check-mbist-faults check-mbist-faults-bad-input fault-bench-build

fault-bench-build:
	@mkdir -p $(FAULT_BENCH_DIR)
	@verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
	    --x-initial unique --x-assign unique --Mdir $(FAULT_BENCH_DIR)/obj --top-module helsingor_fault_tb \
	    -Itb $(KIT_SRAM_MODELS) tb/kit_cells.sv $(HELSINGOR_RTL) tb/helsingor_tb.sv tb/helsingor_fault_tb.sv \
	    > $(FAULT_BENCH_DIR)/build.log 2>&1 || { tail -20 $(FAULT_BENCH_DIR)/build.log; exit 1; }

# The simulator exits 0 after $$finish, so the verdict is the run's last line.
check-mbist-faults: fault-bench-build
	@$(FAULT_BENCH) $(FAULT_BENCH_RUN) > $(FAULT_BENCH_DIR)/mbist_faults.log 2>&1; \
	sed -n '/^Memory test with one stuck/,/^mbist_faults:/p' $(FAULT_BENCH_DIR)/mbist_faults.log; \
	grep -v '^- ' $(FAULT_BENCH_DIR)/mbist_faults.log | tail -1 | grep -q '^BENCH PASS$$' || \
	    { grep -m 5 '^ERROR' $(FAULT_BENCH_DIR)/mbist_faults.log; \
	      echo "check-mbist-faults: FAIL (log $(FAULT_BENCH_DIR)/mbist_faults.log)"; exit 1; }; \
	echo "check-mbist-faults: PASS"

# Every fault placed in the next memory over must be rejected for the wrong fail bits.
check-mbist-faults-bad-input: fault-bench-build
	@$(FAULT_BENCH) $(FAULT_BENCH_RUN) +fault_misplace > $(FAULT_BENCH_DIR)/misplaced.log 2>&1; \
	if grep -v '^- ' $(FAULT_BENCH_DIR)/misplaced.log | tail -1 | grep -q '^BENCH PASS$$'; then \
	  echo "check-mbist-faults-bad-input: the misplaced faults were accepted"; exit 1; fi; \
	grep -q 'memory 0 (RX FIFO).*from SPI: fail bits 0000010, expected 0000001' $(FAULT_BENCH_DIR)/misplaced.log || \
	    { echo "check-mbist-faults-bad-input: rejected, but not for the misplaced fault"; exit 1; }; \
	echo "check-mbist-faults-bad-input: rejected as expected"
