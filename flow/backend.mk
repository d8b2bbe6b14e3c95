# -----------------------------------------------------------------------------
# backend.mk  Clock tree, routing, finishing and layout checks
# -----------------------------------------------------------------------------

FLOW_DIR      ?= flow
BUILD         ?= build
FLOW_BUILD    ?= $(BUILD)/flow
BACKEND_BUILD ?= $(BUILD)/backend
VIEWS_BUILD   ?= $(BUILD)/views
SIGNOFF_OUT   ?= $(BUILD)/signoff/full
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
OPENROAD      ?= openroad
PYTHON        ?= python3
THREADS       ?= 12
DESIGN_TOP    ?= hillstar_mxu

# -----------------------------------------------------------------------------
# Settings by stage
# -----------------------------------------------------------------------------
FUNC_SDC             ?= $(FLOW_DIR)/constraints/func.sdc

BANK_CLOCK_PIN       ?= clk
CTS_BUFFER           ?= BUFx12_ASAP7_75t_L
CTS_CLUSTER_SIZE     ?= 24
CTS_CLUSTER_DIAMETER ?= 60

# Global-route estimates still read 30 ps (mean) to 65 ps (worst) better
# than extraction on the worst paths after calibration (run 08).
SETUP_MARGIN_PS      ?= 10
GRT_SETUP_MARGIN_PS  ?= 40
HOLD_MARGIN_PS       ?= 5
SLEW_MARGIN_PERCENT  ?= 25
CAP_MARGIN_PERCENT   ?= 20
HOLD_BUFFER_PERCENT  ?= 25

# The detailed router's passes. One violation stood from pass 16 to 64 in
# run 07 and from pass 33 on in run 19, whose pass 43 ran over 20 minutes
# without a change. The repair stage routes the nets of any violation that
# remains again.
ROUTE_PASSES         ?= 40

GRT_ADJUSTMENT       ?= 0.15
GRT_UPPER_ADJUSTMENT ?= 0.05
GRT_OVERFLOW_PASSES  ?= 20
ROUTE_WITH_OVERFLOW  ?= 0

# The default chain finishes the database repaired on its routed parasitics,
# with a second round for slew on the wires that the first one routed and a
# third for setup and hold on the parasitics of the second.
ROUTED_ODB              ?= $(FLOW_BUILD)/5_5_hold.odb
ECO_SPEF_DIR            ?=
ECO_NEIGHBOUR_UM        ?= 0
ECO_ROUTE_RETRIES       ?= 4
# A routing violation against a supply shape moves the nearest cell of its
# net by up to this many sites, if that cell lies within the reach (run 20).
ECO_SUPPLY_REACH_UM     ?= 3
ECO_SUPPLY_MOVE_SITES   ?= 8
ECO_ACCESS_PINS         ?= $(FLOW_DIR)/eco_access_pins.txt
ECO_GRT_ADJUSTMENT      ?= 0
ECO_SLEW_MARGIN_PERCENT ?= 0
ECO_CAP_MARGIN_PERCENT  ?= 0
ECO_SETUP_MARGIN_PS     ?= 5
# The repair's detailed route moved hold slack at FF by up to 6 ps in
# run 13. A margin of 8 ps gave 1,433 hold buffers, and the route then
# converged too slowly (2,023 violations after 10 passes, run 14), so the
# margin covers most of that drift only.
ECO_HOLD_MARGIN_PS      ?= 5

export FLOW_DIR FLOW_BUILD BACKEND_BUILD VIEWS_BUILD PLATFORM_DIR THREADS
export FUNC_SDC BANK_CLOCK_PIN BANK_HALO_UM CTS_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER
export SETUP_MARGIN_PS GRT_SETUP_MARGIN_PS HOLD_MARGIN_PS SLEW_MARGIN_PERCENT CAP_MARGIN_PERCENT
export ROUTE_PASSES HOLD_BUFFER_PERCENT GRT_ADJUSTMENT GRT_UPPER_ADJUSTMENT GRT_OVERFLOW_PASSES ROUTE_WITH_OVERFLOW
export ECO_SPEF_DIR ECO_NEIGHBOUR_UM ECO_ROUTE_RETRIES ECO_ACCESS_PINS ECO_SLEW_MARGIN_PERCENT ECO_CAP_MARGIN_PERCENT
export ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_SUPPLY_REACH_UM ECO_SUPPLY_MOVE_SITES ECO_GRT_ADJUSTMENT

BACKEND_SCRIPTS = $(FLOW_DIR)/scripts/backend_setup.tcl $(FLOW_DIR)/scripts/libraries.tcl \
                  $(FLOW_DIR)/scripts/wire_rc.tcl \
                  $(FUNC_SDC) $(GRADE_SDC)

# Each stage appends its wall time to stage_times.txt and keeps its own log.
# Errors of a Tcl script reach only stderr, so the log takes both streams.
BACKEND_LOGS = $(BACKEND_BUILD)/logs
define run_stage
	mkdir -p $(BACKEND_LOGS)
	$(4) STAGE_INPUT=$(1) /usr/bin/time -f "$(2) %e s" -a -o $(FLOW_BUILD)/stage_times.txt \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) $(FLOW_DIR)/scripts/$(3) \
	  > $(BACKEND_LOGS)/$(2).log 2>&1 || { tail -n 40 $(BACKEND_LOGS)/$(2).log; false; }
endef

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
.PHONY: cts route finish checks eco signoff-run layout-image

cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_route.odb
finish: $(FLOW_BUILD)/final.gds
eco: $(FLOW_BUILD)/5_5_hold.odb

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/place.odb $(FLOW_DIR)/scripts/cts.tcl $(FLOW_DIR)/scripts/clock_balance.tcl \
    $(BACKEND_SCRIPTS)
	$(call run_stage,$<,4_cts,cts.tcl)

$(FLOW_BUILD)/5_0_balance.odb: $(FLOW_BUILD)/4_cts.odb $(FLOW_DIR)/scripts/route_balance.tcl \
    $(FLOW_DIR)/scripts/route_setup.tcl $(FLOW_DIR)/scripts/clock_balance.tcl $(BACKEND_SCRIPTS)
	$(call run_stage,$<,5_0_balance,route_balance.tcl)

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/5_0_balance.odb $(FLOW_DIR)/scripts/global_route.tcl \
    $(FLOW_DIR)/scripts/route_setup.tcl $(BACKEND_SCRIPTS)
	$(call run_stage,$<,5_1_grt,global_route.tcl)

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_1_grt.odb $(FLOW_DIR)/scripts/detail_route.tcl $(BACKEND_SCRIPTS)
	$(call run_stage,$<,5_route,detail_route.tcl)

# An attempt whose detailed route finds a pin without access point (DRT-1231)
# lists the pin, and the next attempt, a new session, rebuilds the wires
# around it as well.
define run_eco
	mkdir -p $(BACKEND_LOGS)
	rm -f $(BACKEND_BUILD)/reports/$(2)_access.txt
	for attempt in $$(seq 0 $(ECO_ROUTE_RETRIES)); do \
	  STAGE_INPUT=$(1) ECO_STAGE=$(2) ECO_REPAIR=$(3) ECO_SPEF=$(4) \
	    /usr/bin/time -f "$(2) %e s" -a -o $(FLOW_BUILD)/stage_times.txt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) $(FLOW_DIR)/scripts/eco.tcl \
	    > $(BACKEND_LOGS)/$(2).log 2>&1 && exit 0; \
	  tail -n 40 $(BACKEND_LOGS)/$(2).log; \
	  grep -q "ERROR DRT-1231" $(BACKEND_LOGS)/$(2).log || exit 1; \
	  mv $(BACKEND_LOGS)/$(2).log $(BACKEND_LOGS)/$(2)_attempt$$attempt.log; \
	done; exit 1
endef

ECO_INPUTS = $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/eco_violations.tcl $(ECO_ACCESS_PINS) $(BACKEND_SCRIPTS)

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_route.odb $(ECO_INPUTS)
	$(call run_eco,$<,5_3_eco,timing,$(BACKEND_BUILD)/5_route.spef)

$(FLOW_BUILD)/5_4_slew.odb: $(FLOW_BUILD)/5_3_eco.odb $(ECO_INPUTS)
	$(call run_eco,$<,5_4_slew,slew,$(BACKEND_BUILD)/5_3_eco.spef)

# Rebuilt wires can move hold after the first round repaired it (run 22,
# bank 7 at FF), so the last round repairs setup and hold again. With
# nothing to repair it passes the database on unchanged.
$(FLOW_BUILD)/5_5_hold.odb: $(FLOW_BUILD)/5_4_slew.odb $(ECO_INPUTS)
	$(call run_eco,$<,5_5_hold,timing,$(BACKEND_BUILD)/5_4_slew.spef)

$(FLOW_BUILD)/final.gds: $(ROUTED_ODB) $(FLOW_DIR)/scripts/finish.tcl $(FLOW_DIR)/scripts/stream_gds.py $(BACKEND_SCRIPTS)
	$(call run_stage,$<,6_final,finish.tcl)

layout-image: $(FLOW_BUILD)/final.gds
	klayout -zz -rd gds_file=$< -rd out_file=$(FLOW_BUILD)/final.png \
	  -rd layer_props=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  -r $(FLOW_DIR)/scripts/layout_image.py

# The existing final.def is read as it stands, so the picture never starts the back end again.
.PHONY: layout-picture
layout-picture: $(FLOW_BUILD)/final.def
	$(KLAYOUT_PY) $(FLOW_DIR)/scripts/snapshot.py $< $(FLOW_BUILD)/final_units.png

# Setup endpoints under UNIT_SLACK_PS by unit, on the database of STAGE
STAGE ?= 5_1_grt
.PHONY: unit-slack
unit-slack:
	$(call run_stage,$(FLOW_BUILD)/$(STAGE).odb,unit_slack_$(STAGE),unit_slack.tcl)

# -----------------------------------------------------------------------------
# Layout and netlist checks
# -----------------------------------------------------------------------------
# Every check runs, and the target fails at the end if any of them failed.
checks: $(FLOW_BUILD)/final.gds $(VIEWS_BUILD)/$(DESIGN_TOP).v $(VIEWS_BUILD)/$(DESIGN_TOP).lef
	@failed=""; \
	$(OPENROAD) -python -exit -no_init scripts/check_layout.py \
	  --odb $(FLOW_BUILD)/final.odb --timing $(BACKEND_BUILD)/reports/6_final_clocks.rpt \
	  --lef $(VIEWS_BUILD)/$(DESIGN_TOP).lef --settings $(FLOW_DIR)/settings \
	  --clocks clk:$(CLOCK_PERIOD_PS),ring_clk:20000 --max-slvt-pct $(SLVT_LIMIT_PERCENT) || failed="$$failed layout"; \
	$(OPENROAD) -python -exit -no_init scripts/check_scan_stitch.py \
	  --before $(FLOW_BUILD)/global_place.odb --after $(FLOW_BUILD)/stitch.odb || failed="$$failed stitch"; \
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(VIEWS_BUILD)/$(DESIGN_TOP).v \
	  --top $(DESIGN_TOP) --work $(BACKEND_BUILD)/scan_sim || failed="$$failed scan_shift"; \
	scripts/four_state_sim.sh $(VIEWS_BUILD)/$(DESIGN_TOP).v $(BACKEND_BUILD)/four_state || failed="$$failed four_state"; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed: layout stitch scan_shift four_state"

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# SIGNOFF_FLAGS = --record writes runs/signoff.csv from this run
SIGNOFF_FLAGS ?=

# The configuration of the grade: signoff/hillstar_mxu.toml at 800 MHz,
# signoff/hillstar_mxu_900.toml with its design description at 900 MHz
CONFIG ?= signoff/hillstar_mxu.toml
GRADE_DESIGN = $(if $(filter 900,$(GRADE)),$(BUILD)/design.json)

signoff-run: $(FLOW_BUILD)/final.gds $(GRADE_DESIGN)
	signoff run $(CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)
