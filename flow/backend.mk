# -----------------------------------------------------------------------------
# backend.mk  Clock tree, routing, finishing, views and layout checks
# -----------------------------------------------------------------------------

FLOW_DIR      ?= flow
FLOW_BUILD    ?= build/flow
BACKEND_BUILD ?= build/backend
VIEWS_BUILD   ?= build/views
SIGNOFF_OUT   ?= build/signoff/full
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
OPENROAD      ?= openroad
PYTHON        ?= python3
THREADS       ?= 8
DESIGN_TOP    ?= hillstar_mxu

# -----------------------------------------------------------------------------
# Settings by stage
# -----------------------------------------------------------------------------
FUNC_SDC             ?= $(FLOW_DIR)/constraints/func.sdc

BANK_CLOCK_PIN       ?= clk
CTS_BUFFER           ?= BUFx12_ASAP7_75t_L
CTS_CLUSTER_SIZE     ?= 24
CTS_CLUSTER_DIAMETER ?= 60

SETUP_MARGIN_PS      ?= 10
HOLD_MARGIN_PS       ?= 5
HOLD_BUFFER_PERCENT  ?= 25

GRT_ADJUSTMENT       ?= 0.15

# A routed database from eco is finished by giving ROUTED_ODB=.../5_3_eco.odb
ROUTED_ODB           ?= $(FLOW_BUILD)/5_route.odb
ECO_SPEF_DIR         ?=

export FLOW_DIR FLOW_BUILD BACKEND_BUILD VIEWS_BUILD PLATFORM_DIR THREADS
export FUNC_SDC BANK_CLOCK_PIN CTS_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER
export SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_BUFFER_PERCENT GRT_ADJUSTMENT ECO_SPEF_DIR

BACKEND_SCRIPTS = $(FLOW_DIR)/scripts/backend_setup.tcl $(FLOW_DIR)/scripts/libraries.tcl \
                  $(FUNC_SDC)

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
.PHONY: cts route finish views checks eco signoff-run layout-image

cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_route.odb
finish: $(FLOW_BUILD)/final.gds
eco: $(FLOW_BUILD)/5_3_eco.odb

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/place.odb $(FLOW_DIR)/scripts/cts.tcl $(BACKEND_SCRIPTS)
	$(call run_stage,$<,4_cts,cts.tcl)

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/4_cts.odb $(FLOW_DIR)/scripts/global_route.tcl $(BACKEND_SCRIPTS)
	$(call run_stage,$<,5_1_grt,global_route.tcl)

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_1_grt.odb $(FLOW_DIR)/scripts/detail_route.tcl $(BACKEND_SCRIPTS)
	$(call run_stage,$<,5_route,detail_route.tcl)

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_route.odb $(FLOW_DIR)/scripts/eco.tcl $(BACKEND_SCRIPTS)
	$(call run_stage,$<,5_3_eco,eco.tcl)

$(FLOW_BUILD)/final.gds: $(ROUTED_ODB) $(FLOW_DIR)/scripts/finish.tcl $(FLOW_DIR)/scripts/stream_gds.py $(BACKEND_SCRIPTS)
	$(call run_stage,$<,6_final,finish.tcl)

layout-image: $(FLOW_BUILD)/final.gds
	klayout -zz -rd gds_file=$< -rd out_file=$(FLOW_BUILD)/final.png \
	  -rd layer_props=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  -r $(FLOW_DIR)/scripts/layout_image.py

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# One corner a session: with both loaded, the fast model gets the slow
# clock-to-output.
VIEW_FILES = $(VIEWS_BUILD)/$(DESIGN_TOP)_slow.lib $(VIEWS_BUILD)/$(DESIGN_TOP)_fast.lib \
             $(VIEWS_BUILD)/$(DESIGN_TOP).lef $(VIEWS_BUILD)/$(DESIGN_TOP).v \
             $(VIEWS_BUILD)/$(DESIGN_TOP).spef

views: $(VIEW_FILES) $(VIEWS_BUILD)/func.sdc $(VIEWS_BUILD)/shift.sdc

$(VIEWS_BUILD)/$(DESIGN_TOP)_slow.lib $(VIEWS_BUILD)/$(DESIGN_TOP).lef $(VIEWS_BUILD)/$(DESIGN_TOP).v $(VIEWS_BUILD)/$(DESIGN_TOP).spef &: \
    $(FLOW_BUILD)/final.odb $(FLOW_DIR)/scripts/views.tcl $(BACKEND_SCRIPTS)
	$(call run_stage,$<,views_slow,views.tcl,VIEW_CORNER=slow VIEW_EXTRAS=1)

$(VIEWS_BUILD)/$(DESIGN_TOP)_fast.lib: $(FLOW_BUILD)/final.odb $(FLOW_DIR)/scripts/views.tcl $(BACKEND_SCRIPTS)
	$(call run_stage,$<,views_fast,views.tcl,VIEW_CORNER=fast VIEW_EXTRAS=0)

$(VIEWS_BUILD)/%.sdc: $(FLOW_DIR)/constraints/%.sdc
	mkdir -p $(VIEWS_BUILD)
	cp $< $@

# -----------------------------------------------------------------------------
# Layout and netlist checks
# -----------------------------------------------------------------------------
checks: $(FLOW_BUILD)/final.gds $(VIEWS_BUILD)/$(DESIGN_TOP).v $(VIEWS_BUILD)/$(DESIGN_TOP).lef
	$(OPENROAD) -python -exit -no_init scripts/check_layout.py \
	  --odb $(FLOW_BUILD)/final.odb --timing $(BACKEND_BUILD)/reports/6_final_clocks.rpt \
	  --lef $(VIEWS_BUILD)/$(DESIGN_TOP).lef --settings $(FLOW_DIR)/settings
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(VIEWS_BUILD)/$(DESIGN_TOP).v \
	  --top $(DESIGN_TOP) --work $(BACKEND_BUILD)/scan_sim
	scripts/four_state_sim.sh $(VIEWS_BUILD)/$(DESIGN_TOP).v $(BACKEND_BUILD)/four_state

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
signoff-run: $(FLOW_BUILD)/final.gds
	signoff run signoff/hillstar_mxu.toml -j $(THREADS) --out $(SIGNOFF_OUT)
