# ------------------------------------------------------------------------------
# reports.mk
# Reports on the final layout of the trk block
# ------------------------------------------------------------------------------

.PHONY: check-sram check-sram-bad count-cells count-cells-bad port-hold port-hold-bad port-budget port-budget-bad

# The final layout is timed with the SPEF that sign-off extracted from it, one
# corner a session. REPORT_WORK takes the logs and reports, so that a layout
# in a read-only folder can be reported through FLOW_WORK.
REPORT_ODB       ?= 6_final.odb
REPORT_SPEF_DIR  ?= $(TRK_ROOT)/build/signoff/trk/parasitics
REPORT_WORK      ?= $(FLOW_WORK)
REPORT_STAGE_DIR  = ihp-sg13g2/trk/base

REPORT_RUN = $(call ORFS_RUN,$(1),$(2)) NUM_CORES=4 CHECK_ODB=$(REPORT_ODB) \
             REPORT_SPEF_DIR=$(REPORT_SPEF_DIR) REPORT_WORK=$(REPORT_WORK) \
             LOG_DIR=$(REPORT_WORK)/logs/$(REPORT_STAGE_DIR) \
             OBJECTS_DIR=$(REPORT_WORK)/objects/$(REPORT_STAGE_DIR) \
             REPORTS_DIR=$(REPORT_WORK)/reports/$(REPORT_STAGE_DIR)

# ==============================================================================
# SRAM paths
# ==============================================================================

check-sram:
	$(call REPORT_RUN,scripts/check_sram.tcl,check_sram_slow) REPORT_CORNER=slow
	$(call REPORT_RUN,scripts/check_sram.tcl,check_sram_fast) REPORT_CORNER=fast

check-sram-bad:
	@mkdir -p $(REPORT_WORK)
	@if $(call REPORT_RUN,scripts/check_sram.tcl,check_sram_bad) REPORT_CORNER=slow \
	        CHECK_CASE=$(TRK_ROOT)/tests/cases/sram_hold_bypassed.tcl > $(REPORT_WORK)/check_sram_bad.log 2>&1; then \
	    echo "check-sram-bad: the checker passed the bad case"; exit 1; \
	elif ! grep -q "check_sram: FAIL address hold slack -[0-9.]* ns at u_sample_mem_2 " $(REPORT_WORK)/check_sram_bad.log; then \
	    echo "check-sram-bad: the checker failed for another reason"; tail -20 $(REPORT_WORK)/check_sram_bad.log; exit 1; \
	else \
	    echo "check-sram-bad: the checker refused the bypassed address hold cells, as it should"; \
	fi

# ==============================================================================
# Cells by kind
# ==============================================================================

count-cells:
	$(call REPORT_RUN,scripts/count_cells.tcl,count_cells)

count-cells-bad:
	@mkdir -p $(REPORT_WORK)
	@if $(call REPORT_RUN,scripts/count_cells.tcl,count_cells_bad) \
	        CHECK_CASE=$(TRK_ROOT)/tests/cases/cells_sighold.tcl > $(REPORT_WORK)/count_cells_bad.log 2>&1; then \
	    echo "count-cells-bad: the count passed the bad case"; exit 1; \
	elif ! grep -q "count_cells: FAIL no kind fits sg13g2_sighold (1 in the layout)" $(REPORT_WORK)/count_cells_bad.log; then \
	    echo "count-cells-bad: the count failed for another reason"; tail -20 $(REPORT_WORK)/count_cells_bad.log; exit 1; \
	else \
	    echo "count-cells-bad: the count refused the bus holder, as it should"; \
	fi

# ==============================================================================
# Hold at the input ports
# ==============================================================================

port-hold:
	$(call REPORT_RUN,scripts/port_hold.tcl,port_hold_func_fast) REPORT_MODE=func REPORT_CORNER=fast CHECK_LAYOUT=1
	$(call REPORT_RUN,scripts/port_hold.tcl,port_hold_shift_fast) REPORT_MODE=shift REPORT_CORNER=fast
	$(call REPORT_RUN,scripts/port_hold.tcl,port_hold_func_slow) REPORT_MODE=func REPORT_CORNER=slow
	$(call REPORT_RUN,scripts/port_hold.tcl,port_hold_shift_slow) REPORT_MODE=shift REPORT_CORNER=slow

port-hold-bad:
	@mkdir -p $(REPORT_WORK)
	@if $(call REPORT_RUN,scripts/port_hold.tcl,port_hold_bad) REPORT_MODE=func REPORT_CORNER=fast CHECK_LAYOUT=1 \
	        CHECK_CASE=$(TRK_ROOT)/tests/cases/port_root_moved.tcl > $(REPORT_WORK)/port_hold_bad.log 2>&1; then \
	    echo "port-hold-bad: the check passed the bad case"; exit 1; \
	elif ! grep -q "port_hold: FAIL clock_root [0-9.]* um from the clk pin" $(REPORT_WORK)/port_hold_bad.log; then \
	    echo "port-hold-bad: the check failed for another reason"; tail -20 $(REPORT_WORK)/port_hold_bad.log; exit 1; \
	else \
	    echo "port-hold-bad: the check refused the moved clock root, as it should"; \
	fi

# ==============================================================================
# Port budgets by interface
# ==============================================================================

# Reads the endpoint slacks of the sign-off run's timing (func and shift, slow
# and fast). The bad case cuts one field from a slack row of a copy.
PORT_BUDGET_SIGNOFF ?= $(TRK_ROOT)/build/signoff/trk
PORT_BUDGET_BAD     ?= $(FLOW_WORK)/port_budget_bad

port-budget:
	python3 $(TRK_ROOT)/scripts/port_budget.py $(PORT_BUDGET_SIGNOFF)

port-budget-bad:
	@rm -rf $(PORT_BUDGET_BAD)
	@for mode in func shift; do for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    mkdir -p $(PORT_BUDGET_BAD)/timing/$$mode/$$corner; \
	    cp $(PORT_BUDGET_SIGNOFF)/timing/$$mode/$$corner/sta.tsv $(PORT_BUDGET_BAD)/timing/$$mode/$$corner/ || exit 1; \
	done; done
	@awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "slack" && !cut { NF = 6; cut = 1 } { print }' \
	    $(PORT_BUDGET_SIGNOFF)/timing/func/slow_1p08V_125C/sta.tsv > $(PORT_BUDGET_BAD)/timing/func/slow_1p08V_125C/sta.tsv
	@if python3 $(TRK_ROOT)/scripts/port_budget.py $(PORT_BUDGET_BAD) > $(PORT_BUDGET_BAD)/port_budget_bad.log 2>&1; then \
	    echo "port-budget-bad: the reader passed the cut row"; exit 1; \
	elif ! grep -q "port_budget: FAIL .*sta.tsv:[0-9]*: cannot read the slack row" $(PORT_BUDGET_BAD)/port_budget_bad.log; then \
	    echo "port-budget-bad: the reader failed for another reason"; cat $(PORT_BUDGET_BAD)/port_budget_bad.log; exit 1; \
	else \
	    echo "port-budget-bad: the reader refused the cut slack row, as it should"; \
	fi
