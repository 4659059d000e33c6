# ------------------------------------------------------------------------------
# recovery.mk
# Clock network and power reports at any stage
# ------------------------------------------------------------------------------

.PHONY: clock-levels clock-levels-bad power-estimate power-estimate-bad

# Any layout in FLOW_RESULTS, the final one by default. The power estimate
# reads POWER_SPEF when it is given, and estimates the wires otherwise.
CHECK_ODB      ?= 6_final.odb
POWER_ACTIVITY ?= $(TRK_ROOT)/build/signoff/trk/activity/activity.tcl
POWER_SPEF     ?=

# ==============================================================================
# Clock network by level
# ==============================================================================

clock-levels:
	$(call ORFS_RUN,scripts/clock_levels.tcl,clock_levels) CHECK_ODB=$(CHECK_ODB) NUM_CORES=2

clock-levels-bad:
	@mkdir -p $(FLOW_WORK)
	@if $(call ORFS_RUN,scripts/clock_levels.tcl,clock_levels_bad) CHECK_ODB=$(CHECK_ODB) NUM_CORES=2 \
	        CHECK_CASE=$(TRK_ROOT)/tests/cases/clock_port_open.tcl > $(FLOW_WORK)/clock_levels_bad.log 2>&1; then \
	    echo "clock-levels-bad: the report ran without the cfg_clk net"; exit 1; \
	elif ! grep -q "clock_levels: no clock net on port cfg_clk" $(FLOW_WORK)/clock_levels_bad.log; then \
	    echo "clock-levels-bad: the report failed for another reason"; tail -20 $(FLOW_WORK)/clock_levels_bad.log; exit 1; \
	else \
	    echo "clock-levels-bad: the report stopped on the open cfg_clk port, as it should"; \
	fi

# ==============================================================================
# Power at the typical corner
# ==============================================================================

power-estimate:
	$(call ORFS_RUN,scripts/power_estimate.tcl,power_estimate) CHECK_ODB=$(CHECK_ODB) NUM_CORES=2 \
	    POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SPEF=$(POWER_SPEF)

# An activity file in the workload's format whose names match no pin
power-estimate-bad:
	@mkdir -p $(FLOW_WORK)
	@if $(call ORFS_RUN,scripts/power_estimate.tcl,power_estimate_bad) CHECK_ODB=$(CHECK_ODB) NUM_CORES=2 \
	        POWER_ACTIVITY=$(TRK_ROOT)/tests/cases/power_activity_unmatched.tcl POWER_SPEF= \
	        > $(FLOW_WORK)/power_estimate_bad.log 2>&1; then \
	    echo "power-estimate-bad: the estimate ran on an activity file that matches no pin"; exit 1; \
	elif ! grep -q "power_estimate: power_activity_unmatched.tcl matches no pin" $(FLOW_WORK)/power_estimate_bad.log; then \
	    echo "power-estimate-bad: the estimate failed for another reason"; tail -20 $(FLOW_WORK)/power_estimate_bad.log; exit 1; \
	else \
	    echo "power-estimate-bad: the estimate stopped on the unmatched activity file, as it should"; \
	fi
