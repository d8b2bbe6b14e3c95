# ----------------------------------------------------------------------------
# Makefile  Hillstar-MXU build, test and sign-off targets
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
BUILD        ?= build
CONFIG       ?= signoff/hillstar_mxu.toml
THREADS      ?= 12

export TMPDIR := /tmp

.PHONY: all test test-function test-flow unit lint cases model signoff signoff-900 abstract-check-900 signoff-checks clean

all: test

# ----------------------------------------------------------------------------
# Fragments by area
# ----------------------------------------------------------------------------

include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include tb/bench.mk
include model/model.mk
include tests/unit/unit.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The CI gate: model self-test, unit benches, sign-off function checks with
# coverage and mutants, and beside them the flow through placement with its
# early checks and the floorplan check. The flow's output is printed when
# both halves are done, and the gate fails if either failed.
test:
	mkdir -p $(BUILD)
	$(MAKE) test-flow > $(BUILD)/test_flow.log 2>&1 & flow=$$!; \
	status=0; \
	$(MAKE) test-function || status=1; \
	wait $$flow || status=1; \
	cat $(BUILD)/test_flow.log; \
	exit $$status

test-function: lint unit
	$(PYTHON) model/fp32.py --self-test
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/ci

test-flow:
	$(MAKE) place flow-check
	signoff run $(CONFIG) --early $(BUILD)/flow/place.odb

PYTHON ?= python3

lint:
	verilator --lint-only -Wno-fatal -Wno-MULTITOP --top-module hillstar_mxu \
	    $$(ls rtl/mxu_pkg.sv) $$(ls rtl/*.sv | grep -v mxu_pkg.sv) \
	    $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------------
# Sign-off from a clean build
# ----------------------------------------------------------------------------

# Every stage to GDS with the repair on the routed database, the hand-off
# views, the project's own checks, the full sign-off and the read-back of
# the views. Each part after the GDS runs, and the target fails at the end
# if any of them failed. It takes hours and runs outside CI.
signoff:
	$(MAKE) finish
	status=0; \
	$(MAKE) -k views || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) -k views-check || status=1; \
	exit $$status

# The 900 MHz grade, level hillstar_mxu_900: the same RTL, stages and checks
# at the grade's period (flow/constraints/grade_900.sdc), in a build folder
# of its own, signed off on its own configuration. The folders and the
# period file are given on the command line, since this make exports the
# 800 MHz block's values to the one it starts.
GRADE_900 = GRADE=900 GRADE_SDC=$(FLOW_DIR)/constraints/grade_900.sdc BUILD=$(BUILD)/900 \
            FLOW_BUILD=$(BUILD)/900/flow BACKEND_BUILD=$(BUILD)/900/backend \
            VIEWS_BUILD=$(BUILD)/900/views SIGNOFF_OUT=$(BUILD)/900/signoff/full \
            CONFIG=signoff/hillstar_mxu_900.toml

signoff-900:
	status=0; \
	$(MAKE) signoff $(GRADE_900) || status=1; \
	$(MAKE) abstract-check-900 || status=1; \
	exit $$status

# The grade's abstract must equal the 800 MHz block's, which is built first
abstract-check-900:
	$(PYTHON) scripts/compare_abstracts.py $(BUILD)/views/$(DESIGN_TOP).lef $(BUILD)/900/views/$(DESIGN_TOP).lef

# A grade's design description: design.json at the grade's core period
$(BUILD)/design.json: design.json scripts/grade_design.py $(GRADE_SDC)
	mkdir -p $(BUILD)
	$(PYTHON) scripts/grade_design.py design.json $(CLOCK_PERIOD_PS) $@
