# ------------------------------------------------------------------------------
# checks.mk
# Own checks on the ECO layout
# ------------------------------------------------------------------------------

.PHONY: eco-checks eco-post-checks check-footprint check-footprint-bad

ECO_FLOW_WORK ?= $(TRK_ROOT)/build/eco/flow
ECO_SIGNOFF   ?= $(TRK_ROOT)/build/signoff/trk_eco
ECO_VIEWS     ?= $(TRK_ROOT)/build/eco/views
BASE_VIEWS    ?= $(TRK_ROOT)/build/views

ECO_CHECK_WORK    = $(abspath $(ECO_FLOW_WORK))
ECO_CHECK_RESULTS = $(ECO_CHECK_WORK)/results/ihp-sg13g2/trk/base

# ==============================================================================
# Checks of release 1.1 on the ECO
# ==============================================================================

# Every folder and database that a check reads is named on the command line,
# where it overrides both the defaults of release 1.1 and the environment. The
# floorplan check reads 3_3_place_gp.odb unless CHECK_ODB names another, and
# the ECO writes no placement database, so every check reads 6_final.odb.
# NUM_CORES=4 also reaches the floorplan check, which sets no thread count.
ECO_CHECK_ARGUMENTS = FLOW_WORK=$(ECO_CHECK_WORK) NUM_CORES=4 \
                      CHECK_ODB=6_final.odb SCAN_ODB=6_final.odb CLOCK_ODB=6_final.odb \
                      REGFILE_ODB=6_final.odb TIES_ODB=6_final.odb REPORT_ODB=6_final.odb \
                      GDS_FILE=$(ECO_CHECK_RESULTS)/6_final.gds \
                      REPORT_WORK=$(ECO_CHECK_WORK) \
                      REPORT_SPEF_DIR=$(abspath $(ECO_SIGNOFF))/parasitics \
                      PORT_BUDGET_SIGNOFF=$(abspath $(ECO_SIGNOFF)) \
                      PORT_BUDGET_BAD=$(ECO_CHECK_WORK)/port_budget_bad \
                      SUPPLY_SIGNOFF=$(abspath $(ECO_SIGNOFF)) \
                      VIEWS_DIR=$(abspath $(ECO_VIEWS)) \
                      VIEWS_SIGNOFF_DIR=$(abspath $(ECO_SIGNOFF))

ECO_POST_CHECKS = $(POST_CHECKS) check-footprint check-footprint-bad

# A folder of release 1.1 given as the ECO's would let its files pass for the
# ECO's, and the views would overwrite its own
define eco_check_folders
	@for pair in $(ECO_CHECK_WORK):$(FLOW_WORK) $(abspath $(ECO_SIGNOFF)):$(VIEWS_SIGNOFF_DIR) \
	        $(abspath $(ECO_VIEWS)):$(BASE_VIEWS); do \
	    if [ "$$(realpath -m $${pair%%:*})" = "$$(realpath -m $${pair#*:})" ]; then \
	        echo "$@: $${pair%%:*} is a folder of release 1.1"; exit 1; \
	    fi; \
	done
endef

# The floorplan check also reads 1_synth.odb, which the ECO must write from its
# own netlist. Without it the check stops with a bare read error, so a missing
# input is named here first.
ECO_CHECK_INPUTS = 1_synth.odb 6_final.odb 6_final.gds

eco-checks:
	$(eco_check_folders)
	@for file in $(ECO_CHECK_INPUTS); do \
	    test -f $(ECO_CHECK_RESULTS)/$$file || echo "eco-checks: $(ECO_CHECK_RESULTS)/$$file is missing"; \
	done
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(ECO_CHECK_ARGUMENTS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make eco-checks: failed:$$failed"; exit 1; fi

# Follows the ECO's sign-off run, whose parasitics and timing the checks read
eco-post-checks:
	$(eco_check_folders)
	@failed=""; \
	for check in $(ECO_POST_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(ECO_CHECK_ARGUMENTS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make eco-post-checks: failed:$$failed"; exit 1; fi

# ==============================================================================
# Footprint
# ==============================================================================

FOOTPRINT_BAD   ?= $(ECO_CHECK_WORK)/footprint_bad
FOOTPRINT_CHECK  = python3 $(TRK_ROOT)/scripts/check_footprint.py \
                   --base-lef $(BASE_VIEWS)/trk.lef --base-pins $(BASE_VIEWS)/trk_pins.csv

check-footprint:
	$(FOOTPRINT_CHECK) --lef $(ECO_VIEWS)/trk.lef --pins $(ECO_VIEWS)/trk_pins.csv

# The case moves pin done in copies of the ECO's LEF and pin map, and the
# check must refuse the rectangle that the case wrote
check-footprint-bad:
	@rm -rf $(FOOTPRINT_BAD)
	@mkdir -p $(FOOTPRINT_BAD)
	@python3 $(TRK_ROOT)/tests/cases/footprint_pin_moved.py $(ECO_VIEWS) $(FOOTPRINT_BAD) \
	        > $(FOOTPRINT_BAD)/footprint_pin_moved.log 2>&1 || \
	    { echo "check-footprint-bad: the case failed"; cat $(FOOTPRINT_BAD)/footprint_pin_moved.log; exit 1; }
	@rectangle=$$(sed -n 's/^footprint_pin_moved: moved done to \(Metal3 RECT .*\)/\1/p' \
	        $(FOOTPRINT_BAD)/footprint_pin_moved.log); \
	if $(FOOTPRINT_CHECK) --lef $(FOOTPRINT_BAD)/trk.lef --pins $(FOOTPRINT_BAD)/trk_pins.csv \
	        > $(FOOTPRINT_BAD)/check_footprint_bad.log 2>&1; then \
	    echo "check-footprint-bad: the check passed the moved pin"; exit 1; \
	elif [ -z "$$rectangle" ] || \
	        ! grep -qF "check_footprint: FAIL pin done has $$rectangle, which the base has not" \
	            $(FOOTPRINT_BAD)/check_footprint_bad.log || \
	        ! grep -q "check_footprint: FAIL pin map: pin done y_um " $(FOOTPRINT_BAD)/check_footprint_bad.log; then \
	    echo "check-footprint-bad: the check failed for another reason"; tail -20 $(FOOTPRINT_BAD)/check_footprint_bad.log; exit 1; \
	else \
	    echo "check-footprint-bad: the check refused pin done one track north, as it should"; \
	fi
