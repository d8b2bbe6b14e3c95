# -----------------------------------------------------------------------------
# flow.mk  Synthesis, floorplan and placement stages
# -----------------------------------------------------------------------------

FLOW_DIR     ?= flow
include $(FLOW_DIR)/settings

BUILD        ?= build
FLOW_BUILD   ?= $(BUILD)/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_DIR      ?= rtl
RTL_FILES    ?= $(RTL_DIR)/mxu_pkg.sv $(filter-out $(RTL_DIR)/mxu_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
OPENROAD     ?= openroad
YOSYS        ?= yosys
PYTHON       ?= python3
FLOW_SDC     ?= $(FLOW_DIR)/constraints/func.sdc
KLAYOUT_PY   ?= $(or $(PYTHON_EXE),python3)

# The grade's core clock period, read from its one definition
GRADE_SDC    ?= $(FLOW_DIR)/constraints/grade_$(GRADE).sdc
CLOCK_PERIOD_PS := $(shell sed -n 's/^set core_period \([0-9][0-9]*\)$$/\1/p' $(GRADE_SDC))
ifeq ($(words $(CLOCK_PERIOD_PS)),0)
  $(error no "set core_period" line in $(GRADE_SDC))
endif

export FLOW_DIR FLOW_BUILD PLATFORM_DIR RTL_FILES DESIGN_TOP MXU_LANES CLOCK_PERIOD_PS THREADS GRADE_SDC
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY FLOW_SDC

# Each stage appends its wall time to stage_times.txt
STAGE_TIME = /usr/bin/time -f "$@ %e s" -a -o $(FLOW_BUILD)/stage_times.txt

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
.PHONY: synth floorplan place congestion flow-check flow-clean FORCE

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/scan.odb
place: $(FLOW_BUILD)/place.odb

# Synthesis parameters, rewritten only when they change
SYNTH_PARAMETERS = DESIGN_TOP=$(DESIGN_TOP) MXU_LANES=$(MXU_LANES) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS)
$(FLOW_BUILD)/synth_parameters.txt: FORCE
	mkdir -p $(FLOW_BUILD)
	echo "$(SYNTH_PARAMETERS)" | cmp -s - $@ || echo "$(SYNTH_PARAMETERS)" > $@

$(FLOW_BUILD)/synth.v: $(RTL_FILES) $(FLOW_DIR)/scripts/synth.tcl $(FLOW_DIR)/synth/mxu_clock_gate.v $(FLOW_BUILD)/synth_parameters.txt
	$(STAGE_TIME) $(YOSYS) -q -l $(FLOW_BUILD)/synth.log -c $(FLOW_DIR)/scripts/synth.tcl
	$(PYTHON) $(FLOW_DIR)/scripts/hierarchy_map.py $@ $(DESIGN_TOP) > $(FLOW_BUILD)/synth_hierarchy.txt
	$(PYTHON) $(FLOW_DIR)/scripts/module_cells.py $(FLOW_BUILD)/synth_stat.json > $(FLOW_BUILD)/synth_modules.rpt
	cat $(FLOW_BUILD)/synth_modules.rpt

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.v $(FLOW_DIR)/scripts/floorplan.py $(FLOW_DIR)/scripts/pdn.tcl $(FLOW_DIR)/scripts/libraries.tcl
	$(STAGE_TIME) $(OPENROAD) -python -exit -log $(FLOW_BUILD)/floorplan.log $(FLOW_DIR)/scripts/floorplan.py

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/floorplan.odb $(FLOW_DIR)/scripts/scan_replace.py
	$(STAGE_TIME) $(OPENROAD) -python -exit -log $(FLOW_BUILD)/scan_replace.log $(FLOW_DIR)/scripts/scan_replace.py

$(FLOW_BUILD)/guided.odb: $(FLOW_BUILD)/scan.odb $(FLOW_DIR)/scripts/place_guides.py
	$(STAGE_TIME) $(OPENROAD) -python -exit -log $(FLOW_BUILD)/place_guides.log $(FLOW_DIR)/scripts/place_guides.py

$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/guided.odb $(FLOW_DIR)/scripts/global_place.tcl $(FLOW_DIR)/scripts/open_stage.tcl \
    $(FLOW_DIR)/scripts/wire_rc.tcl $(FLOW_SDC) $(GRADE_SDC)
	$(STAGE_TIME) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(FLOW_BUILD)/global_place.log $(FLOW_DIR)/scripts/global_place.tcl

$(FLOW_BUILD)/stitch.odb: $(FLOW_BUILD)/global_place.odb $(FLOW_DIR)/scripts/scan_stitch.py
	$(STAGE_TIME) $(OPENROAD) -python -exit -log $(FLOW_BUILD)/scan_stitch.log $(FLOW_DIR)/scripts/scan_stitch.py

$(FLOW_BUILD)/trees.odb: $(FLOW_BUILD)/stitch.odb $(FLOW_DIR)/scripts/fanout_trees.py $(FLOW_DIR)/scripts/placement_groups.py
	$(STAGE_TIME) $(OPENROAD) -python -exit -log $(FLOW_BUILD)/fanout_trees.log $(FLOW_DIR)/scripts/fanout_trees.py

$(FLOW_BUILD)/gates.odb: $(FLOW_BUILD)/trees.odb $(FLOW_DIR)/scripts/clock_gates.py $(FLOW_DIR)/scripts/placement_groups.py
	$(STAGE_TIME) $(OPENROAD) -python -exit -log $(FLOW_BUILD)/clock_gates.log $(FLOW_DIR)/scripts/clock_gates.py

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/gates.odb $(FLOW_DIR)/scripts/detail_place.tcl $(FLOW_DIR)/scripts/open_stage.tcl
	$(STAGE_TIME) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(FLOW_BUILD)/detail_place.log $(FLOW_DIR)/scripts/detail_place.tcl
	$(KLAYOUT_PY) $(FLOW_DIR)/scripts/snapshot.py $(FLOW_BUILD)/place.def $(FLOW_BUILD)/place.png

# Global routing estimate, outside the stage chain
congestion: $(FLOW_BUILD)/place.odb
	$(STAGE_TIME) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(FLOW_BUILD)/congestion.log $(FLOW_DIR)/scripts/congestion.tcl

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
flow-check: $(FLOW_BUILD)/place.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py \
	  --placed $(FLOW_BUILD)/place.odb --start $(FLOW_BUILD)/scan.odb --settings $(FLOW_DIR)/settings

FLOW_PRODUCTS = synth.v floorplan.odb scan.odb guided.odb global_place.odb stitch.odb trees.odb gates.odb \
                place.odb place.def place.png synth_parameters.txt
flow-clean:
	rm -f $(addprefix $(FLOW_BUILD)/,$(FLOW_PRODUCTS))

FORCE:
