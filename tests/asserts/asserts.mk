# ------------------------------------------------------------------------------
# asserts.mk
# Targets of the RTL assertion bench
# ------------------------------------------------------------------------------

ASSERTS_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
ASSERTS_WORK  ?= $(ASSERTS_ROOT)/build/asserts
ASSERTS_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
ASSERTS_BENCH  = $(ASSERTS_WORK)/obj/Vtrk_asserts_tb
ASSERTS_CASES  = $(ASSERTS_ROOT)/tests/cases/assert_violations.txt
ASSERTS_SCRIPT = bash $(ASSERTS_ROOT)/tests/asserts/asserts.sh

ASSERTS_CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ASSERTS_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

ASSERTS_RTL = $(addprefix $(ASSERTS_ROOT)/,$(shell cd $(ASSERTS_ROOT) && \
                  python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

.PHONY: asserts asserts-bad

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

# The cells that the RTL instantiates come from Liberty, except the clock gate
# that the conversion leaves out, and the SRAM from the kit's functional model
$(ASSERTS_BENCH): $(ASSERTS_RTL) $(ASSERTS_ROOT)/tests/asserts/trk_asserts_tb.sv $(ASSERTS_ROOT)/design.json
	@test -f $(ASSERTS_CELL_LIB) || { echo "asserts: missing $(ASSERTS_CELL_LIB)"; exit 1; }
	rm -rf $(ASSERTS_WORK)/obj
	mkdir -p $(ASSERTS_WORK)
	yosys -q -p "read_liberty -ignore_miss_func $(ASSERTS_CELL_LIB); write_verilog -noattr $(ASSERTS_WORK)/cells.v"
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	    --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique --x-assign unique \
	    --top-module trk_asserts_tb -Mdir $(ASSERTS_WORK)/obj \
	    $(ASSERTS_WORK)/cells.v $(ASSERTS_ROOT)/tests/scan/sg13g2_slgcp_1.v \
	    $(ASSERTS_SRAM_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	    $(ASSERTS_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(ASSERTS_RTL) $(ASSERTS_ROOT)/tests/asserts/trk_asserts_tb.sv > $(ASSERTS_WORK)/build.log 2>&1 || \
	    { tail -30 $(ASSERTS_WORK)/build.log; echo "asserts: the bench does not build"; exit 1; }

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Random flop values at the start, resets after a few cycles, then a run
asserts: $(ASSERTS_BENCH)
	$(ASSERTS_SCRIPT) random $(ASSERTS_BENCH) $(ASSERTS_WORK)/random "$(ASSERTS_SEEDS)"

# Every planted violation must print its own assertion and no other, and the
# random-start check must fail once the reset gating is forced open
asserts-bad: $(ASSERTS_BENCH)
	$(ASSERTS_SCRIPT) planted $(ASSERTS_BENCH) $(ASSERTS_WORK)/planted $(ASSERTS_CASES)
	@if $(ASSERTS_SCRIPT) random $(ASSERTS_BENCH) $(ASSERTS_WORK)/ungated "$(ASSERTS_SEEDS)" +ungated \
	        > $(ASSERTS_WORK)/ungated.log 2>&1; then \
	    echo "asserts-bad: the random-start check passed with the reset gating forced open"; exit 1; \
	elif ! grep -qE "asserts: random start seed [0-9]+ printed [0-9]+ assertion" $(ASSERTS_WORK)/ungated.log; then \
	    echo "asserts-bad: the random-start check failed for another reason"; tail -20 $(ASSERTS_WORK)/ungated.log; exit 1; \
	else \
	    grep -E "asserts: random start seed [0-9]+ printed" $(ASSERTS_WORK)/ungated.log; \
	    echo "asserts-bad: the random-start check refused the open gating, as it should"; \
	fi
