# ------------------------------------------------------------------------------
# supply.mk
# Supply hook-up study of the trk block
# ------------------------------------------------------------------------------

.PHONY: supply-study

SUPPLY_ODB      ?= $(FLOW_RESULTS)/6_final.odb
SUPPLY_SIGNOFF  ?= $(TRK_ROOT)/build/signoff/trk
SUPPLY_SPEF     ?= $(SUPPLY_SIGNOFF)/parasitics/typ_1p20V_25C.spef
SUPPLY_ACTIVITY ?= $(SUPPLY_SIGNOFF)/activity/activity.tcl
SUPPLY_LIBS     ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
SUPPLY_PITCHES  ?= 50 100 200 400
SUPPLY_DIR      ?= $(FLOW_WORK)/supply_study

# The typical SPEF and the workload activity come from a sign-off run of the
# same layout
supply-study:
	@for input in $(SUPPLY_ODB) $(SUPPLY_SPEF) $(SUPPLY_ACTIVITY) $(SUPPLY_LIBS); do \
	    test -f $$input || { echo "supply-study: $$input is missing"; exit 1; }; \
	done
	mkdir -p $(SUPPLY_DIR)
	$(call ORFS_RUN,scripts/supply_study.tcl,supply_study) NUM_CORES=4 \
	    SUPPLY_ODB=$(SUPPLY_ODB) SUPPLY_SPEF=$(SUPPLY_SPEF) SUPPLY_ACTIVITY=$(SUPPLY_ACTIVITY) \
	    SUPPLY_LIBS="$(SUPPLY_LIBS)" SUPPLY_PITCHES="$(SUPPLY_PITCHES)" SUPPLY_DIR=$(SUPPLY_DIR)
