# ------------------------------------------------------------------------------
# ties.mk
# Make targets of the tie cell check
# ------------------------------------------------------------------------------

.PHONY: check-ties check-ties-bad

TIES_ODB ?= 6_final.odb
TIES_BAD  = $(FLOW_WORK)/check_ties_bad.log

check-ties:
	$(call ORFS_RUN,scripts/check_ties.tcl,check_ties) CHECK_ODB=$(TIES_ODB) NUM_CORES=2

# The case names the load that it moved, and the check must refuse that load
check-ties-bad:
	@if $(call ORFS_RUN,scripts/check_ties.tcl,check_ties_bad) CHECK_ODB=$(TIES_ODB) NUM_CORES=2 \
	        CHECK_CASE=$(TRK_ROOT)/tests/cases/ties_far.tcl > $(TIES_BAD) 2>&1; then \
	    echo "check-ties-bad: the checker passed the bad case"; exit 1; \
	fi; \
	pin=$$(sed -n 's/^ties_far: moved \([^ ]*\) by 200 um, .*/\1/p' $(TIES_BAD)); \
	if [ -z "$$pin" ] || ! grep -qF "check_ties: FAIL load $$pin is" $(TIES_BAD); then \
	    echo "check-ties-bad: the checker failed for another reason"; tail -20 $(TIES_BAD); exit 1; \
	fi; \
	echo "check-ties-bad: the checker refused the moved load $$pin, as it should"
