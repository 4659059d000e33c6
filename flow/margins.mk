# ------------------------------------------------------------------------------
# margins.mk
# Repair margins against sign-off
# ------------------------------------------------------------------------------

.PHONY: repair-margins repair-margins-bad layer-rc layer-rc-bad

MARGINS_RESULTS ?= $(FLOW_RESULTS)
MARGINS_SIGNOFF ?= $(TRK_ROOT)/build/signoff/trk
MARGINS_ECO     ?= $(FLOW_WORK)/eco_parasitics
MARGINS_ECO_LOG ?= $(FLOW_WORK)/logs/ihp-sg13g2/trk/base/7_eco.log
MARGINS_WORK    ?= $(FLOW_WORK)/repair_margins
MARGINS_RC      ?=

# Sign-off also times the typical corner, which the flow does not define
MARGINS_TYP_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib

MARGINS_RUN = $(call ORFS_RUN,scripts/repair_margins.tcl,repair_margins_$(1)) NUM_CORES=2 \
              RESULTS_DIR=$(MARGINS_RESULTS) LOG_DIR=$(MARGINS_WORK)/logs \
              OBJECTS_DIR=$(MARGINS_WORK)/objects REPORTS_DIR=$(MARGINS_WORK)/reports \
              MARGIN_TABLE=$(MARGINS_WORK)/$(1).tsv MARGIN_RC_FILE=$(MARGINS_RC)

MARGINS_READ = $(PYTHON_EXE) $(TRK_ROOT)/scripts/repair_margins.py --tables $(MARGINS_WORK) \
               --signoff $(MARGINS_SIGNOFF) --eco $(MARGINS_ECO) --eco-log $(MARGINS_ECO_LOG)

# The flow's stages with its own estimates, then the final layout with the
# sign-off SPEF of each corner
repair-margins:
	@mkdir -p $(MARGINS_WORK)
	rm -f $(MARGINS_WORK)/*.tsv
	$(call MARGINS_RUN,place) MARGIN_VIEW=place
	$(call MARGINS_RUN,cts) MARGIN_VIEW=cts
	$(call MARGINS_RUN,grt) MARGIN_VIEW=grt
	$(call MARGINS_RUN,grt_func) MARGIN_VIEW=grt_func
	$(call MARGINS_RUN,signoff_slow) MARGIN_VIEW=signoff MARGIN_CORNER=slow \
	    MARGIN_SPEF_DIR=$(MARGINS_SIGNOFF)/parasitics
	$(call MARGINS_RUN,signoff_typ) MARGIN_VIEW=signoff MARGIN_CORNER=typ \
	    MARGIN_SPEF_DIR=$(MARGINS_SIGNOFF)/parasitics TYP_LIB_FILES="$(MARGINS_TYP_LIBS)"
	$(call MARGINS_RUN,signoff_fast) MARGIN_VIEW=signoff MARGIN_CORNER=fast \
	    MARGIN_SPEF_DIR=$(MARGINS_SIGNOFF)/parasitics
	set -o pipefail; $(MARGINS_READ) | tee $(MARGINS_WORK)/repair_margins.log

# The reader must refuse a sign-off report without the slow slew item
repair-margins-bad:
	@mkdir -p $(MARGINS_WORK)
	@if $(MARGINS_READ) --case $(TRK_ROOT)/tests/cases/margins_slew_item_cut.py \
	        > $(MARGINS_WORK)/repair_margins_bad.log 2>&1; then \
	    echo "repair-margins-bad: the reader passed the cut report"; exit 1; \
	elif ! grep -q "repair_margins: FAIL no slew item for func slow_1p08V_125C in the electrical check" \
	        $(MARGINS_WORK)/repair_margins_bad.log; then \
	    echo "repair-margins-bad: the reader failed for another reason"; tail -20 $(MARGINS_WORK)/repair_margins_bad.log; exit 1; \
	else \
	    echo "repair-margins-bad: the reader refused the cut report, as it should"; \
	fi

# ==============================================================================
# Layer RC fitted to sign-off
# ==============================================================================

LAYER_RC_WORK ?= $(FLOW_WORK)/layer_rc
LAYER_RC_FILE ?= $(TRK_ROOT)/flow/layer_rc.tcl
LAYER_RC_KIT   = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

LAYER_RC_FIT = $(PYTHON_EXE) $(TRK_ROOT)/scripts/fit_layer_rc.py --signoff $(MARGINS_SIGNOFF)/parasitics \
               --lengths $(LAYER_RC_WORK) --kit $(LAYER_RC_KIT)

# The global routes that the ECO leaves in the final layout are estimated one
# layer at a time and set against sign-off's slow SPEF of the same layout
layer-rc:
	@mkdir -p $(LAYER_RC_WORK)
	rm -f $(LAYER_RC_WORK)/*.spef $(LAYER_RC_WORK)/*.tsv
	$(call ORFS_RUN,scripts/fit_layer_rc.tcl,fit_layer_rc) NUM_CORES=2 \
	    RESULTS_DIR=$(MARGINS_RESULTS) LOG_DIR=$(LAYER_RC_WORK)/logs \
	    OBJECTS_DIR=$(LAYER_RC_WORK)/objects REPORTS_DIR=$(LAYER_RC_WORK)/reports LENGTHS_DIR=$(LAYER_RC_WORK)
	set -o pipefail; $(LAYER_RC_FIT) --output $(LAYER_RC_FILE) | tee $(LAYER_RC_WORK)/layer_rc.log

# The fit must refuse a sign-off SPEF with a resistor line cut short
layer-rc-bad:
	@mkdir -p $(LAYER_RC_WORK)
	@if $(LAYER_RC_FIT) --output $(LAYER_RC_WORK)/layer_rc_bad.tcl \
	        --case $(TRK_ROOT)/tests/cases/layer_rc_resistor_cut.py > $(LAYER_RC_WORK)/layer_rc_bad.log 2>&1; then \
	    echo "layer-rc-bad: the fit passed the cut SPEF line"; exit 1; \
	elif ! grep -q "fit_layer_rc: FAIL .*: cannot read the line" $(LAYER_RC_WORK)/layer_rc_bad.log; then \
	    echo "layer-rc-bad: the fit failed for another reason"; tail -20 $(LAYER_RC_WORK)/layer_rc_bad.log; exit 1; \
	else \
	    echo "layer-rc-bad: the fit refused the cut SPEF line, as it should"; \
	fi
