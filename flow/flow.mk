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

.PHONY: synth outline floorplan place-gp place cts route finish eco early \
        check-floorplan check-floorplan-bad flow-restart flow-stop-checks \
        physical-checks check-clock check-clock-bad clock-shift-report check-gds check-gds-bad \
        check-regfile check-regfile-bad \
        check-scan check-scan-bad scan-sim scan-sim-bad

# ==============================================================================
# Restart points
# ==============================================================================

# ORFS redoes a stage whose own inputs are newer than its result, but it does
# not know these files, so the result that each one feeds is removed instead
RESTART_RULES = 1_1_yosys_canonicalize.rtlil:flow/map_memories.tcl \
                1_synth.odb:constraints/trk_func.sdc \
                2_1_floorplan.odb:flow/outline.mk:flow/make_tracks.tcl:flow/scan_replace.tcl \
                3_1_place_gp_skip_io.odb:flow/scan_stitch.tcl \
                3_4_place_resized.odb:flow/repair_placed.tcl:flow/share_ties.tcl \
                4_1_cts.odb:flow/clock_prepare.tcl:flow/clock_finish.tcl:flow/share_ties.tcl:flow/trk_flow.sdc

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

cts: place
	$(ORFS) cts
	$(MAKE) -f $(TRK_ROOT)/flow/flow.mk flow-stop-checks CHECK_ODB=4_cts.odb

route: cts
	$(ORFS) route
	$(MAKE) -f $(TRK_ROOT)/flow/flow.mk flow-stop-checks CHECK_ODB=5_route.odb

finish: route
	$(ORFS) finish

# Sign-off extracts the routed layout, the repair works on its SPEF, and the
# final report and GDS are written again from the repaired database. The stamp
# keeps the repair from being applied twice to one routing.
ECO_DONE = $(FLOW_RESULTS)/6_eco.done

eco: finish
	@if [ $(ECO_DONE) -nt $(FLOW_RESULTS)/5_route.odb ]; then \
	    echo "eco: already applied to this routing"; \
	else \
	    set -e; \
	    cd $(TRK_ROOT); \
	    signoff run signoff/trk.toml -j 8 -D results=$(FLOW_RESULTS) --only parasitics --out $(FLOW_WORK)/eco_parasitics; \
	    $(call ORFS_RUN,flow/eco.tcl,7_eco) ECO_SPEF_DIR=$(FLOW_WORK)/eco_parasitics/parasitics; \
	    $(ORFS) do-6_report do-gds; \
	    touch $(ECO_DONE); \
	fi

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
	@if $(call ORFS_RUN,scripts/check_floorplan.tcl,check_floorplan_die) \
	        CHECK_CASE=$(TRK_ROOT)/tests/cases/floorplan_die_aspect.tcl > $(FLOW_WORK)/check_floorplan_die.log 2>&1; then \
	    echo "check-floorplan-bad: the checker passed the 1.291:1 die"; exit 1; \
	elif ! grep -q "FAIL die aspect ratio 1.2914" $(FLOW_WORK)/check_floorplan_die.log; then \
	    echo "check-floorplan-bad: the checker failed the die for another reason"; tail -20 $(FLOW_WORK)/check_floorplan_die.log; exit 1; \
	else \
	    echo "check-floorplan-bad: the checker refused the 1.291:1 die, as it should"; \
	fi

# ==============================================================================
# Scan
# ==============================================================================

SCAN_ODB      ?= 3_place.odb
SCAN_LOG       = $(FLOW_WORK)/logs/ihp-sg13g2/trk/base/check_scan.log
SCAN_SIM       = $(FLOW_WORK)/scan_sim
SCAN_CELL_LIB  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_SRAM_LIB  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib

check-scan:
	$(call ORFS_RUN,scripts/check_scan.tcl,check_scan) NUM_CORES=4 CHECK_ODB=$(SCAN_ODB)

check-scan-bad:
	@if $(call ORFS_RUN,scripts/check_scan.tcl,check_scan_bad) NUM_CORES=4 CHECK_ODB=$(SCAN_ODB) \
	        CHECK_CASE=$(TRK_ROOT)/tests/cases/scan_chains_crossed.tcl > $(FLOW_WORK)/check_scan_bad.log 2>&1; then \
	    echo "check-scan-bad: the checker passed the crossed chains"; exit 1; \
	elif ! grep -q "FAIL scan_out\[0\] follows" $(FLOW_WORK)/check_scan_bad.log; then \
	    echo "check-scan-bad: the checker failed for another reason"; tail -20 $(FLOW_WORK)/check_scan_bad.log; exit 1; \
	else \
	    echo "check-scan-bad: the checker refused the crossed chains, as it should"; \
	fi

# The netlist is simulated with cell models converted from Liberty, and the
# chain lengths that check-scan traced are the expected shift latencies
scan-sim: check-scan
	mkdir -p $(SCAN_SIM)
	$(ORFS) $(SCAN_ODB).v NUM_CORES=4
	yosys -q -p "read_liberty -ignore_miss_func $(SCAN_CELL_LIB); read_liberty -lib $(SCAN_SRAM_LIB); \
	    setattr -mod -unset blackbox =RM_*; write_verilog -noattr $(SCAN_SIM)/cells.v"
	sed -n 's/^check_scan: chain \([0-9]\) length \([0-9]*\),.*/+length\1=\2/p' $(SCAN_LOG) > $(SCAN_SIM)/lengths.args
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb -Mdir $(SCAN_SIM)/obj \
	    $(TRK_ROOT)/tests/scan/scan_shift_tb.sv $(TRK_ROOT)/tests/scan/sg13g2_slgcp_1.v \
	    $(SCAN_SIM)/cells.v $(FLOW_RESULTS)/$(SCAN_ODB).v > $(SCAN_SIM)/build.log 2>&1
	set -o pipefail; $(SCAN_SIM)/obj/Vscan_shift_tb $$(cat $(SCAN_SIM)/lengths.args) | tee $(SCAN_SIM)/scan_sim.log

# The same netlist against an expectation one flop too long for chain 3
scan-sim-bad: scan-sim
	@awk -F= '$$1 == "+length3" {$$2 = $$2 + 1} {print $$1 "=" $$2}' $(SCAN_SIM)/lengths.args > $(SCAN_SIM)/lengths_bad.args
	@if $(SCAN_SIM)/obj/Vscan_shift_tb $$(cat $(SCAN_SIM)/lengths_bad.args) > $(SCAN_SIM)/scan_sim_bad.log 2>&1; then \
	    echo "scan-sim-bad: the bench passed a chain length off by one"; exit 1; \
	elif ! grep -q "scan_shift_tb: chain 3 shows" $(SCAN_SIM)/scan_sim_bad.log; then \
	    echo "scan-sim-bad: the bench failed for another reason"; tail -20 $(SCAN_SIM)/scan_sim_bad.log; exit 1; \
	else \
	    echo "scan-sim-bad: the bench refused the wrong length of chain 3, as it should"; \
	fi

# ==============================================================================
# Physical checks
# ==============================================================================

# Clock figures at each corner, on the final layout unless CLOCK_ODB names a stage
CLOCK_ODB ?= 6_final.odb

check-clock:
	$(call ORFS_RUN,scripts/check_clock.tcl,check_clock_slow) CHECK_ODB=$(CLOCK_ODB) CLOCK_CORNER=slow NUM_CORES=4
	$(call ORFS_RUN,scripts/check_clock.tcl,check_clock_fast) CHECK_ODB=$(CLOCK_ODB) CLOCK_CORNER=fast NUM_CORES=4

# Shift-mode figures of the same sinks, reported without the caps
clock-shift-report:
	$(call ORFS_RUN,scripts/check_clock.tcl,clock_shift_slow) CHECK_ODB=$(CLOCK_ODB) CLOCK_CORNER=slow CLOCK_MODE=shift NUM_CORES=4
	$(call ORFS_RUN,scripts/check_clock.tcl,clock_shift_fast) CHECK_ODB=$(CLOCK_ODB) CLOCK_CORNER=fast CLOCK_MODE=shift NUM_CORES=4

check-clock-bad:
	@for case in clock_sram_early clock_port_branch; do \
	    if $(call ORFS_RUN,scripts/check_clock.tcl,check_clock_$$case) CHECK_ODB=$(CLOCK_ODB) CLOCK_CORNER=slow NUM_CORES=4 \
	            CHECK_CASE=$(TRK_ROOT)/tests/cases/$$case.tcl > $(FLOW_WORK)/check_clock_$$case.log 2>&1; then \
	        echo "check-clock-bad: the checker passed the bad case $$case"; exit 1; \
	    elif ! grep -q "check_clock: FAIL skew" $(FLOW_WORK)/check_clock_$$case.log; then \
	        echo "check-clock-bad: the checker failed $$case for another reason"; tail -20 $(FLOW_WORK)/check_clock_$$case.log; exit 1; \
	    else \
	        echo "check-clock-bad: the checker refused $$case, as it should"; \
	    fi; \
	done

GDS_FILE   ?= $(FLOW_RESULTS)/6_final.gds
PYTHON_EXE ?= python3

check-gds:
	$(PYTHON_EXE) $(TRK_ROOT)/scripts/check_gds.py $(GDS_FILE)

check-gds-bad:
	@if $(PYTHON_EXE) $(TRK_ROOT)/scripts/check_gds.py $(GDS_FILE) \
	        --case $(TRK_ROOT)/tests/cases/gds_topmetal2.py > $(FLOW_WORK)/check_gds_bad.log 2>&1; then \
	    echo "check-gds-bad: the checker passed the bad case"; exit 1; \
	elif ! grep -q "check_gds: FAIL .* TopMetal2" $(FLOW_WORK)/check_gds_bad.log; then \
	    echo "check-gds-bad: the checker failed for another reason"; tail -20 $(FLOW_WORK)/check_gds_bad.log; exit 1; \
	else \
	    echo "check-gds-bad: the checker refused the TopMetal2 shape, as it should"; \
	fi

REGFILE_ODB ?= 6_final.odb

check-regfile:
	$(call ORFS_RUN,scripts/check_regfile.tcl,check_regfile) CHECK_ODB=$(REGFILE_ODB) NUM_CORES=4

check-regfile-bad:
	@if $(call ORFS_RUN,scripts/check_regfile.tcl,check_regfile_bad) CHECK_ODB=$(REGFILE_ODB) NUM_CORES=4 \
	        CHECK_CASE=$(TRK_ROOT)/tests/cases/regfile_slow_phase.tcl > $(FLOW_WORK)/check_regfile_bad.log 2>&1; then \
	    echo "check-regfile-bad: the checker passed the bad case"; exit 1; \
	elif ! grep -q "check_regfile: FAIL phase loop setup" $(FLOW_WORK)/check_regfile_bad.log; then \
	    echo "check-regfile-bad: the checker failed for another reason"; tail -20 $(FLOW_WORK)/check_regfile_bad.log; exit 1; \
	else \
	    echo "check-regfile-bad: the checker refused the slow phase loop, as it should"; \
	fi

physical-checks: finish
	$(MAKE) -f $(TRK_ROOT)/flow/flow.mk check-clock check-gds check-regfile
