# ------------------------------------------------------------------------------
# bench.mk
# Bench runs on modified copies of the RTL
# ------------------------------------------------------------------------------

BENCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PYTHON     ?= python3
SHELL      := /bin/bash

.PHONY: bench-eight bench-eight-bad

# ------------------------------------------------------------------------------
# Eight-channel throughput
# ------------------------------------------------------------------------------

# BENCH_EIGHT_EDIT names a sed script that is applied to the copied package
# after its channel count has been checked.
BENCH_EIGHT_DIR   ?= build/bench_eight
BENCH_EIGHT_EDIT  ?=
BENCH_EIGHT_LIMIT := 34000

# The kit's Verilog models of the clock gate and clock mux cells stand in for
# the models that sign-off derives from Liberty.
BENCH_EIGHT_CELLS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_EIGHT_SRAM   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_EIGHT_MODELS = $(BENCH_EIGHT_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                     $(BENCH_EIGHT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     $(BENCH_EIGHT_CELLS)/sg13g2_stdcell.v \
                     $(BENCH_EIGHT_CELLS)/sg13g2_udp.v

bench_design = $(PYTHON) -c "import json; design = json.load(open('design.json')); print($(1))"

# Verilator flags of the sign-off bench check
BENCH_EIGHT_FLAGS = --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
                    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
                    -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000

bench-eight:
	@cd $(BENCH_ROOT) && set -euo pipefail; \
	work=$(BENCH_EIGHT_DIR); \
	for model in $(BENCH_EIGHT_MODELS); do \
	    [[ -f $$model ]] || { echo "bench-eight: missing model $$model"; exit 1; }; \
	done; \
	rm -rf $$work; \
	mkdir -p $$work; \
	rtl=$$($(call bench_design,' '.join(design['files']))); \
	[[ -n $$rtl ]] || { echo "bench-eight: design.json lists no RTL"; exit 1; }; \
	cp --parents $$rtl $$work/; \
	package=$$work/rtl/trk_pkg.sv; \
	sed -i -E 's/^(\s*parameter int NUM_CHANNELS\s*=\s*)[0-9]+;/\18;/' $$package; \
	if ! grep -Eq '^\s*parameter int NUM_CHANNELS\s*=\s*8;' $$package; then \
	    echo "bench-eight: the copied package does not set NUM_CHANNELS to 8"; exit 1; \
	fi; \
	if [[ -n "$(BENCH_EIGHT_EDIT)" ]]; then sed -i -f $(BENCH_EIGHT_EDIT) $$package; fi; \
	echo "bench-eight: $$(grep -E 'parameter int NUM_CHANNELS' $$package | sed 's/^ *//') in $$package"
	@cd $(BENCH_ROOT) && set -euo pipefail; \
	work=$(BENCH_EIGHT_DIR); \
	rtl=$$($(call bench_design,' '.join(design['files']))); \
	bench=$$($(call bench_design,' '.join(design['bench']['files']))); \
	top=$$($(call bench_design,design['bench']['top'])); \
	start=$$(date +%s); \
	if ! verilator $(BENCH_EIGHT_FLAGS) --Mdir $$work/obj --top-module $$top -I$$work/rtl -Itb -I. \
	        $(BENCH_EIGHT_MODELS) $$(printf "$$work/%s " $$rtl) $$bench > $$work/build.log 2>&1 \
	   || ! MAKEFLAGS= make -s -C $$work/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> $$work/build.log 2>&1; then \
	    tail -20 $$work/build.log; echo "bench-eight: the bench does not build"; exit 1; \
	fi; \
	echo "bench-eight: built in $$(( $$(date +%s) - start )) s"
	@cd $(BENCH_ROOT) && set -euo pipefail; \
	work=$(BENCH_EIGHT_DIR); \
	period=$$($(call bench_design,design['clocks'][0]['period_ns'])); \
	start=$$(date +%s.%N); \
	status=0; \
	timeout 300 $$work/obj/bench +verilator+seed+1 +test=workload +period_ns=$$period > $$work/run.log 2>&1 || status=$$?; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	grep -E '^(FIGURE|workload of|BENCH)' $$work/run.log || true; \
	echo "bench-eight: run time $$seconds s"; \
	last=$$(grep -v -e '^- ' -e '^$$' $$work/run.log | tail -n 1); \
	channels=$$(sed -n 's/^workload of \([0-9]*\) channels, [0-9]* beats$$/\1/p' $$work/run.log); \
	beats=$$(sed -n 's/^workload of [0-9]* channels, \([0-9]*\) beats$$/\1/p' $$work/run.log); \
	figure=$$(sed -n 's/^FIGURE snapshot_cycles \([0-9][0-9]*\)$$/\1/p' $$work/run.log); \
	if (( status != 0 )); then \
	    echo "bench-eight: the run ended with status $$status"; exit 1; \
	elif [[ $$last != "BENCH PASS" ]] || grep -q -e '^BENCH FAIL' -e '%Error' $$work/run.log; then \
	    echo "bench-eight: the run did not end with BENCH PASS"; exit 1; \
	elif [[ $$channels != 8 || $$beats != 32768 ]]; then \
	    echo "bench-eight: the workload replayed $${channels:-no} channels and $${beats:-no} beats, expected 8 and 32768"; \
	    exit 1; \
	elif [[ $$(grep -c '^FIGURE snapshot_cycles' $$work/run.log) != 1 || -z $$figure ]]; then \
	    echo "bench-eight: no single FIGURE snapshot_cycles line"; exit 1; \
	elif (( figure >= $(BENCH_EIGHT_LIMIT) )); then \
	    echo "bench-eight: $$figure cycles, at least $(BENCH_EIGHT_LIMIT)"; exit 1; \
	fi; \
	echo "bench-eight: eight channels in $$figure cycles, under $(BENCH_EIGHT_LIMIT)"

# The bad case sets seven channels after the package check, so only the
# channel count that the bench reads back from PARAMS can refuse it.
bench-eight-bad:
	@mkdir -p $(BENCH_ROOT)/build/bench_eight_bad
	@if $(MAKE) --no-print-directory -f $(BENCH_ROOT)/tests/bench.mk bench-eight BENCH_EIGHT_DIR=build/bench_eight_bad/run \
	        BENCH_EIGHT_EDIT=tests/cases/bench_eight_seven.sed > $(BENCH_ROOT)/build/bench_eight_bad/make.log 2>&1; then \
	    echo "bench-eight-bad: the target passed seven channels"; exit 1; \
	elif ! grep -q "bench-eight: the workload replayed 7 channels and 28672 beats, expected 8" \
	        $(BENCH_ROOT)/build/bench_eight_bad/make.log; then \
	    echo "bench-eight-bad: the target failed for another reason"; tail -20 $(BENCH_ROOT)/build/bench_eight_bad/make.log; \
	    exit 1; \
	else \
	    echo "bench-eight-bad: the target refused the seven-channel copy, as it should"; \
	fi
