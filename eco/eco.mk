# ------------------------------------------------------------------------------
# eco.mk
# Release 1.2 ECO on the release 1.1 layout
# ------------------------------------------------------------------------------

ECO_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_DIR     := $(ECO_ROOT)/build/eco
ECO_SOURCE  ?= $(ECO_DIR)/source
ECO_PATCHES := eco/rtl.patch eco/bench.patch

.PHONY: eco-source

# ==============================================================================
# Patched copy
# ==============================================================================

# The RTL, the bench and design.json are copied and patched. The copy's
# design.json names its files from the project's root, as sign-off reads it.
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cd $(ECO_ROOT) && cp -r rtl tb design.json $(ECO_SOURCE)/
	cd $(ECO_SOURCE) && for patch in $(ECO_PATCHES); do \
	    test -f $(ECO_ROOT)/$$patch || { echo "eco-source: $$patch is missing"; exit 1; }; \
	    patch -p1 --no-backup-if-mismatch --forward < $(ECO_ROOT)/$$patch || exit 1; \
	done
	python3 $(ECO_ROOT)/eco/source_paths.py $(ECO_SOURCE)/design.json $(patsubst $(ECO_ROOT)/%,%,$(abspath $(ECO_SOURCE)))

# ==============================================================================
# ECO flow
# ==============================================================================

ECO_FLOW_WORK ?= $(ECO_DIR)/flow
ECO_JOBS      ?= 8
ECO_FINAL     ?= eco_3_repair
ECO_RESULTS    = $(ECO_FLOW_WORK)/results/ihp-sg13g2/trk/base
BASE_RESULTS   = $(ECO_ROOT)/build/flow/results/ihp-sg13g2/trk/base
ECO_LIBERTY    = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_ROOT)/flow/config.mk \
           WORK_HOME=$(ECO_FLOW_WORK)
ECO_RUN  = $(ECO_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/$(1) RUN_LOG_NAME_STEM=$(2) NUM_CORES=$(ECO_JOBS) \
           ECO_DELTA_NETLIST=$(ECO_DIR)/delta/delta.v ECO_MAX_FANOUT=8 \
           ECO_DIFFERENCE=$(ECO_DIR)/compare/difference.txt

ECO_VERILOG = $(ECO_SOURCE)/rtl/trk_pkg.sv \
              $(filter-out %/trk_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)))

.PHONY: eco-synth eco-delta eco-start eco-netlist

# Synthesis of the patched RTL with release 1.1's settings
eco-synth: eco-source
	$(ECO_ORFS) synth VERILOG_FILES="$(ECO_VERILOG)"

# The added logic on its own
eco-delta:
	mkdir -p $(ECO_DIR)/delta
	ECO_DELTA_RTL=$(ECO_ROOT)/eco/error_position_delta.sv ECO_LIBERTY=$(ECO_LIBERTY) \
	    ECO_DELTA_NETLIST=$(ECO_DIR)/delta/delta.v yosys -q -l $(ECO_DIR)/delta/synth.log -c $(ECO_ROOT)/eco/synth_delta.tcl

# Release 1.1's final database is the start
eco-start:
	@test -f $(BASE_RESULTS)/6_final.odb || { echo "eco-start: release 1.1's 6_final.odb is missing"; exit 1; }
	mkdir -p $(ECO_RESULTS)
	cp $(BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_0_start.odb
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_0_start.sdc

eco-netlist: eco-delta
	$(call ECO_RUN,eco/eco_netlist.tcl,eco_1_netlist)

.PHONY: eco-final eco-compare

# The routed ECO is reported and streamed as the flow's final stage
eco-final:
	cp $(ECO_RESULTS)/$(ECO_FINAL).odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/$(ECO_FINAL).sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/$(ECO_FINAL).sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds

# Register, macro and port inputs whose cones the patch changes, against
# release 1.1's synthesis. The netlist stage stops unless it changes exactly
# these.
eco-compare: eco-synth
	mkdir -p $(ECO_DIR)/compare
	python3 eco/compare_netlists.py $(BASE_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v \
	    --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    --output $(ECO_DIR)/compare/difference.txt

# ==============================================================================
# Benches on the patched copy
# ==============================================================================

.PHONY: eco-bench eco-xprop

eco-bench: eco-source
	$(SIGNOFF) run signoff/trk_eco.toml -j $(JOBS) --only lock,design,bench --out build/signoff/eco_bench

eco-xprop: eco-source
	XPROP_DESIGN=$(ECO_SOURCE)/design.json XPROP_WORK=build/eco/xprop bash tests/xprop/xprop.sh good pass
	XPROP_DESIGN=$(ECO_SOURCE)/design.json XPROP_WORK=build/eco/xprop bash tests/xprop/xprop.sh no_reset fail XPROP_FAULT_NO_RESET
	XPROP_DESIGN=$(ECO_SOURCE)/design.json XPROP_WORK=build/eco/xprop bash tests/xprop/xprop.sh cfg_reset fail XPROP_FAULT_CFG_RESET

# ==============================================================================
# Sign-off of the ECO
# ==============================================================================

.PHONY: eco-layout signoff-eco

# The routed ECO is extracted by sign-off and repaired on those parasitics,
# and the repaired database is the final one
eco-layout: eco-compare eco-start eco-netlist
	$(MAKE) --no-print-directory eco-final ECO_FINAL=eco_2_route
	$(MAKE) --no-print-directory eco-repair
	$(MAKE) --no-print-directory eco-final ECO_FINAL=eco_3_repair

# Every own check runs even when an earlier one fails, and the target fails
# at the end if any did, as release 1.1's sign-off target does
signoff-eco: eco-layout
	@failed=""; \
	$(MAKE) --no-print-directory eco-xprop || failed="$$failed eco-xprop"; \
	$(MAKE) --no-print-directory eco-checks || failed="$$failed eco-checks"; \
	$(SIGNOFF) run signoff/trk_eco.toml -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/trk_eco || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory eco-post-checks || failed="$$failed eco-post-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff-eco: failed:$$failed"; exit 1; fi

.PHONY: eco-parasitics eco-repair

# Sign-off extracts the routed ECO, and the repair reads its parasitics
eco-parasitics:
	$(SIGNOFF) run signoff/trk_eco.toml -j $(JOBS) --only parasitics -D results=$(ECO_RESULTS) \
	    --out $(ECO_FLOW_WORK)/eco_parasitics

eco-repair: eco-parasitics
	$(call ECO_RUN,eco/eco_repair.tcl,eco_3_repair) ECO_SPEF_DIR=$(ECO_FLOW_WORK)/eco_parasitics/parasitics
