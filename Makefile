# Langen-ZAE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/zae.toml
VERILATOR_THREADS ?= 4
RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: help rtl model cases bench fifo xprop function ci signoff clean

help:
	@echo "make rtl       lint the RTL and build the testbench"
	@echo "make model     run the Murphi protocol models (outside CI)"
	@echo "make cases     regenerate tests/cases from the reference model"
	@echo "make bench     signoff lock, design and bench checks"
	@echo "make function  bench with mutants, the FIFO test and the four-state test"
	@echo "make synth, floorplan, place, cts, grt, route, eco, final, gds   the flow stages"
	@echo "make place-ci  the CI placement variant"
	@echo "make ci        what CI runs"
	@echo "make views     hand-off views of the routed block, read back once"
	@echo "make signoff   the whole sign-off run"

# lint and build the RTL
rtl:
	mkdir -p build/rtl
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --timing --top-module zae $(RTL_FILES) tb/models/*.v 2>&1 | tee build/rtl/lint.log
	yosys -q -l build/rtl/read.log -p "read_verilog -lib tb/models/*.v; read_slang $(RTL_FILES); hierarchy -top zae; stat" >/dev/null
	@echo "rtl: lint and elaboration done, see build/rtl"

# protocol models
model:
	formal/run_models.sh

# directed cases from the reference model
cases:
	python3 model/zae_model.py --selftest
	python3 model/gen_cases.py

# function checks of the sign-off tool
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

function: sram-views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function
	tests/run_fifo.sh
	tests/run_xprop.sh
	tests/run_reset_orders.sh

# continuous integration
ci: function place-ci
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early
	python3 scripts/check_floorplan.py --odb $(PLACED_ODB)
	@echo "ci: all steps passed"

# Build the block to GDS, run the sign-off and then the project's own checks
# SIGNOFF_FLAGS passes more options to the sign-off run, for example --record
# for a release build (make signoff SIGNOFF_FLAGS=--record).
# Every check runs even when an earlier one fails, and the target fails if any did.
signoff: layout views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	scripts/own_checks.sh $(ORFS_RESULTS)/6_final.odb --spef-dir build/signoff/full/parasitics || status=1; \
	tests/run_scan_shift.sh $(ORFS_RESULTS)/6_final.v $(ORFS_WORK)/reports/sky130hd/zae/base/scan_chains.txt || status=1; \
	tests/run_xprop.sh || status=1; \
	exit $$status

clean:
	rm -rf build/rtl build/signoff build/views/handoff build/views/work

include flow/flow.mk
include flow/views.mk
