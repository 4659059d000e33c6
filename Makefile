# ------------------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of the trk block
# ------------------------------------------------------------------------------

SHELL    := /bin/bash
PYTHON   ?= python3
SIGNOFF  ?= signoff
JOBS     ?= 8

.PHONY: all test model-test cases bench mutants ci-signoff clean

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

# ------------------------------------------------------------------------------
# Physical flow
# ------------------------------------------------------------------------------

include flow/flow.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

test: model-test xprop xprop-bad mutants place-gp check-floorplan check-floorplan-bad early

clean:
	rm -rf build/*
