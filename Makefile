# ------------------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of the trk block
# ------------------------------------------------------------------------------

SHELL    := /bin/bash
PYTHON   ?= python3
SIGNOFF  ?= signoff
JOBS     ?= 8

.PHONY: all test signoff scan-checks-placed model-test cases bench mutants ci-signoff clean

all: test

# ------------------------------------------------------------------------------
# Reference model and test cases
# ------------------------------------------------------------------------------

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

# The model tests also fail when the committed cases differ from the generator's output.
cases:
	$(PYTHON) model/gen_cases.py --output tests/cases

# ------------------------------------------------------------------------------
# Sign-off groups used while working
# ------------------------------------------------------------------------------

bench:
	$(SIGNOFF) run signoff/trk.toml -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/trk.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

include tests/tests.mk
include tests/bench.mk

# ------------------------------------------------------------------------------
# Physical flow
# ------------------------------------------------------------------------------

include flow/flow.mk
include flow/reports.mk
include flow/supply.mk
include flow/views.mk
include flow/ties.mk
include flow/recovery.mk
include flow/margins.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

scan-checks-placed: place-gp
	$(MAKE) check-scan check-scan-bad scan-sim scan-sim-bad SCAN_ODB=3_3_place_gp.odb

test: model-test xprop xprop-bad mutants place-gp check-floorplan check-floorplan-bad scan-checks-placed early

# ------------------------------------------------------------------------------
# Full rebuild and sign-off
# ------------------------------------------------------------------------------

# Every own check runs even when an earlier one fails. The checks that time the
# layout with sign-off's parasitics, and the views, follow the sign-off run.
# The target fails if any of them failed. SIGNOFF_ARGS=--record writes the
# run's figures to runs/signoff.csv instead of comparing them.
OWN_CHECKS  = check-floorplan check-floorplan-bad \
              check-scan check-scan-bad scan-sim scan-sim-bad \
              check-clock check-clock-bad check-gds check-gds-bad check-regfile check-regfile-bad \
              check-ties check-ties-bad count-cells count-cells-bad
POST_CHECKS = check-sram check-sram-bad port-hold port-hold-bad port-budget port-budget-bad views check-views check-views-bad

signoff: eco xprop xprop-bad
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check SCAN_ODB=6_final.odb || failed="$$failed $$check"; \
	done; \
	$(SIGNOFF) run signoff/trk.toml -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/trk || failed="$$failed signoff"; \
	for check in $(POST_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

clean:
	rm -rf build/*
