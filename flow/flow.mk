# ------------------------------------------------------------------------------
# flow.mk
# Make targets of the trk implementation flow
# ------------------------------------------------------------------------------

TRK_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK    ?= $(TRK_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/trk/base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(TRK_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK)

ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(TRK_ROOT)/$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: synth outline floorplan place-gp place early \
        check-floorplan check-floorplan-bad flow-restart flow-stop-checks

# ==============================================================================
# Restart points
# ==============================================================================

# ORFS redoes a stage whose own inputs are newer than its result, but it does
# not know these files, so the result that each one feeds is removed instead
RESTART_RULES = 1_synth.odb:constraints/trk_func.sdc \
                2_1_floorplan.odb:flow/outline.mk:flow/make_tracks.tcl:flow/scan_replace.tcl \
                3_4_place_resized.odb:flow/repair_placed.tcl

flow-restart:
	@for rule in $(RESTART_RULES); do \
	    result=$(FLOW_RESULTS)/$${rule%%:*}; \
	    for input in $$(echo $${rule#*:} | tr : ' '); do \
	        if [ -f $$result ] && [ $(TRK_ROOT)/$$input -nt $$result ]; then \
	            echo "restart: $$input is newer than $$(basename $$result)"; \
	            rm -f $$result; \
	        fi; \
	    done; \
	done

# ==============================================================================
# Stages
# ==============================================================================

synth: flow-restart
	$(ORFS) synth

# Run once on a new netlist, then commit the outline
outline: synth
	$(call ORFS_RUN,flow/size_outline.tcl,size_outline)

floorplan: flow-restart
	@test -f $(TRK_ROOT)/flow/outline.mk || { echo "floorplan: flow/outline.mk is missing, run make outline"; exit 1; }
	$(ORFS) floorplan

place-gp: floorplan
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) -f $(TRK_ROOT)/flow/flow.mk flow-stop-checks CHECK_ODB=3_3_place_gp.odb

place: place-gp
	$(ORFS) place
	$(MAKE) -f $(TRK_ROOT)/flow/flow.mk flow-stop-checks CHECK_ODB=3_place.odb

# Each SDC is read in a session of its own, and the layout is checked once
flow-stop-checks:
	$(call ORFS_RUN,flow/stop_checks.tcl,stop_checks_flow) CHECK_SDC=$(TRK_ROOT)/flow/trk_flow.sdc CHECK_LAYOUT=1
	$(call ORFS_RUN,flow/stop_checks.tcl,stop_checks_func) CHECK_SDC=$(TRK_ROOT)/constraints/trk_func.sdc
	$(call ORFS_RUN,flow/stop_checks.tcl,stop_checks_shift) CHECK_SDC=$(TRK_ROOT)/constraints/trk_shift.sdc

# ==============================================================================
# Checks
# ==============================================================================

EARLY_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb

early:
	cd $(TRK_ROOT) && signoff run signoff/trk.toml -j 4 --out $(FLOW_WORK)/signoff_early --early $(EARLY_ODB)

check-floorplan:
	$(call ORFS_RUN,scripts/check_floorplan.tcl,check_floorplan)

check-floorplan-bad:
	@if $(call ORFS_RUN,scripts/check_floorplan.tcl,check_floorplan_bad) \
	        CHECK_CASE=$(TRK_ROOT)/tests/cases/floorplan_pin_north.tcl > $(FLOW_WORK)/check_floorplan_bad.log 2>&1; then \
	    echo "check-floorplan-bad: the checker passed the bad case"; exit 1; \
	elif ! grep -q "FAIL pin done is not on the west edge" $(FLOW_WORK)/check_floorplan_bad.log; then \
	    echo "check-floorplan-bad: the checker failed for another reason"; tail -20 $(FLOW_WORK)/check_floorplan_bad.log; exit 1; \
	else \
	    echo "check-floorplan-bad: the checker refused the moved pin, as it should"; \
	fi
