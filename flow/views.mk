# -----------------------------------------------------------------------------
# views.mk  Hand-off views and their read-back checks
# -----------------------------------------------------------------------------

FLOW_DIR      ?= flow
BUILD         ?= build
FLOW_BUILD    ?= $(BUILD)/flow
BACKEND_BUILD ?= $(BUILD)/backend
VIEWS_BUILD   ?= $(BUILD)/views
SIGNOFF_OUT   ?= $(BUILD)/signoff/full
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
OPENROAD      ?= openroad
STA           ?= sta
PYTHON        ?= python3
THREADS       ?= 12
DESIGN_TOP    ?= hillstar_mxu

export FLOW_DIR FLOW_BUILD BACKEND_BUILD VIEWS_BUILD PLATFORM_DIR THREADS

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
VIEW_MODES     ?= func shift
VIEW_CORNERS   ?= slow fast
VIEW_SCRIPTS    = $(FLOW_DIR)/scripts/backend_setup.tcl $(FLOW_DIR)/scripts/libraries.tcl \
                  $(FLOW_DIR)/scripts/wire_rc.tcl \
                  $(FLOW_DIR)/constraints/func.sdc $(GRADE_SDC)

# Sign-off run whose slack the netlist check reproduces
VIEWS_SIGNOFF  ?= $(SIGNOFF_OUT)/report.json
VIEWS_CHECK    ?= $(VIEWS_BUILD)/check

# Tolerances of the read-back checks, in ps
NETLIST_TOLERANCE_PS ?= 2
LIBERTY_TOLERANCE_PS ?= 1

# Each session keeps its own log and appends its wall time to view_times.txt.
VIEW_LOGS = $(BACKEND_BUILD)/logs
define run_view
	mkdir -p $(VIEW_LOGS) $(VIEWS_BUILD)
	$(4) STAGE_INPUT=$(1) /usr/bin/time -f "$(2) %e s" -a -o $(VIEW_LOGS)/view_times.txt \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) $(FLOW_DIR)/scripts/$(3) \
	  > $(VIEW_LOGS)/$(2).log 2>&1 || { tail -n 40 $(VIEW_LOGS)/$(2).log; false; }
endef

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
.PHONY: views views-check views-check-netlist views-check-liberty views-check-liberty-fault \
        views-check-scan-enable views-check-scan-enable-fault FORCE

# One corner a session: with both loaded, the fast model gets the slow
# clock-to-output.
VIEW_MODELS = $(foreach corner,$(VIEW_CORNERS),$(foreach kind,late early,$(VIEWS_BUILD)/$(DESIGN_TOP)_$(corner)_$(kind).lib))
VIEW_FILES = $(VIEWS_BUILD)/$(DESIGN_TOP).gds $(VIEWS_BUILD)/$(DESIGN_TOP).lef $(VIEW_MODELS) \
             $(VIEWS_BUILD)/$(DESIGN_TOP).v $(VIEWS_BUILD)/$(DESIGN_TOP).spef
VIEW_SDC   = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_BUILD)/$(mode)_$(corner).sdc))

views: $(VIEW_FILES) $(VIEW_SDC)

$(VIEWS_BUILD)/$(DESIGN_TOP).gds: $(FLOW_BUILD)/final.gds
	mkdir -p $(VIEWS_BUILD)
	cp $< $@

$(BACKEND_BUILD)/views_slow_raw.lib $(VIEWS_BUILD)/$(DESIGN_TOP).lef $(VIEWS_BUILD)/$(DESIGN_TOP).v $(VIEWS_BUILD)/$(DESIGN_TOP).spef &: \
    $(FLOW_BUILD)/final.odb $(FLOW_DIR)/scripts/views.tcl $(VIEW_SCRIPTS)
	$(call run_view,$<,views_slow,views.tcl,VIEW_CORNER=slow VIEW_EXTRAS=1)

$(BACKEND_BUILD)/views_fast_raw.lib: $(FLOW_BUILD)/final.odb $(FLOW_DIR)/scripts/views.tcl $(VIEW_SCRIPTS)
	$(call run_view,$<,views_fast,views.tcl,VIEW_CORNER=fast VIEW_EXTRAS=0)

# Late and early models whose arcs are moved until each port's slack in a
# wrapper equals the block's
VIEW_MODEL_SCRIPTS = $(FLOW_DIR)/scripts/views_model.py $(FLOW_DIR)/scripts/views_model_measure.tcl \
                     scripts/view_wrapper.tcl scripts/view_ports.tcl
$(VIEWS_BUILD)/$(DESIGN_TOP)_%_late.lib $(VIEWS_BUILD)/$(DESIGN_TOP)_%_early.lib: $(BACKEND_BUILD)/views_%_raw.lib \
    $(VIEWS_BUILD)/func_%.sdc $(VIEWS_BUILD)/$(DESIGN_TOP).v $(VIEW_MODEL_SCRIPTS)
	mkdir -p $(VIEW_LOGS)
	VIEWS=$(VIEWS_BUILD) STA=$(STA) $(PYTHON) $(FLOW_DIR)/scripts/views_model.py --corner $* --raw $< \
	  --block $(BACKEND_BUILD)/views/func_$*.port_slack --work $(BACKEND_BUILD)/views/model_$* \
	  --late $(VIEWS_BUILD)/$(DESIGN_TOP)_$*_late.lib --early $(VIEWS_BUILD)/$(DESIGN_TOP)_$*_early.lib \
	  > $(VIEW_LOGS)/views_model_$*.log 2>&1 || { tail -n 40 $(VIEW_LOGS)/views_model_$*.log; false; }
	cat $(VIEW_LOGS)/views_model_$*.log

# Sequential libraries whose clock gates keep their rising arc with SE at 1
VIEW_SEQ_DIR  = $(BACKEND_BUILD)/views/seq_libs
VIEW_SEQ_LIBS = $(foreach tag,SS FF,$(foreach vt,RVT LVT SLVT,asap7sc7p5t_SEQ_$(vt)_$(tag)_nldm_220123.lib))
$(VIEW_SEQ_DIR)/clock_gates.txt: $(FLOW_DIR)/scripts/clock_gate_libs.py
	mkdir -p $(VIEW_SEQ_DIR)
	$(PYTHON) $< --lib-dir $(PLATFORM_DIR)/lib/NLDM --out $(VIEW_SEQ_DIR) $(VIEW_SEQ_LIBS) > $@.part
	mv $@.part $@

# Stand-alone constraints of each mode and corner, with the mean clock arrival
# measured on the released layout. The port slack under the reference pins
# goes to the back-end folder as the reference of the netlist check.
$(VIEWS_BUILD)/%.sdc: $(FLOW_BUILD)/final.odb $(VIEWS_BUILD)/$(DESIGN_TOP).spef \
    $(FLOW_DIR)/scripts/views_sdc.tcl scripts/view_ports.tcl $(VIEW_SCRIPTS) $(FLOW_DIR)/constraints/shift.sdc \
    $(VIEW_SEQ_DIR)/clock_gates.txt
	$(call run_view,$<,views_sdc_$*,views_sdc.tcl,VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEW_SEQ_DIR=$(VIEW_SEQ_DIR))

# -----------------------------------------------------------------------------
# Read-back checks
# -----------------------------------------------------------------------------
views-check: views-check-netlist views-check-liberty views-check-liberty-fault \
             views-check-scan-enable views-check-scan-enable-fault

# Sign-off figures of each mode and corner, in ps, rewritten only when they
# change, so that another VIEWS_SIGNOFF takes effect
FORCE:
$(VIEWS_CHECK)/signoff_slack.txt: $(VIEWS_SIGNOFF) FORCE
	mkdir -p $(VIEWS_CHECK)
	$(PYTHON) -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	  rows = [" ".join([mode, corner] + ["%.3f" % (figures["%s_slack_%s_%s_ns" % (kind, mode, corner)] * 1e3) \
	    for kind in ("setup", "hold")]) for mode in sys.argv[2].split() for corner in ("SS", "FF")]; \
	  print("\n".join(rows))' $< "$(VIEW_MODES)" > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

NETLIST_CHECKS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK)/netlist_$(mode)_$(corner).txt))
LIBERTY_CHECKS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK)/liberty_$(corner).txt)

views-check-netlist: $(NETLIST_CHECKS)
views-check-liberty: $(LIBERTY_CHECKS)

$(VIEWS_CHECK)/netlist_%.txt: $(VIEWS_BUILD)/%.sdc $(VIEWS_BUILD)/$(DESIGN_TOP).v $(VIEWS_BUILD)/$(DESIGN_TOP).spef \
    $(VIEWS_CHECK)/signoff_slack.txt scripts/read_views_netlist.tcl scripts/view_ports.tcl $(VIEW_SEQ_DIR)/clock_gates.txt
	mkdir -p $(VIEWS_CHECK)
	SEQ_DIR=$(VIEW_SEQ_DIR) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEWS=$(VIEWS_BUILD) \
	  EXPECTED=$(VIEWS_CHECK)/signoff_slack.txt REFERENCE=$(BACKEND_BUILD)/views/$*.ports \
	  PORTS=$(VIEWS_CHECK)/netlist_$*.ports PORT_SLACK=$(VIEWS_CHECK)/netlist_$*.port_slack TOLERANCE_PS=$(NETLIST_TOLERANCE_PS) RESULT=$@.part \
	  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/read_views_netlist.tcl \
	  > $(VIEWS_CHECK)/netlist_$*.log 2>&1 || { tail -n 40 $(VIEWS_CHECK)/netlist_$*.log; false; }
	mv $@.part $@
	cat $@

# The wrapper is held to the functional mode, the only one the models cover.
# Each port is compared with the netlist's slack of the same constraints.
define read_liberty_views
	VIEW_CORNER=$(1) VIEWS=$(VIEWS_BUILD) EXPECTED=$(VIEWS_CHECK)/netlist_func_$(1).port_slack \
	  MODEL_LATE=$(2) MODEL_EARLY=$(3) TOLERANCE_PS=$(LIBERTY_TOLERANCE_PS) RESULT=$(4) WORK=$(VIEWS_CHECK) \
	  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/read_views_liberty.tcl
endef

$(VIEWS_CHECK)/liberty_%.txt: $(VIEWS_BUILD)/$(DESIGN_TOP)_%_late.lib $(VIEWS_BUILD)/$(DESIGN_TOP)_%_early.lib \
    $(VIEWS_BUILD)/func_%.sdc $(VIEWS_CHECK)/netlist_func_%.txt scripts/read_views_liberty.tcl \
    scripts/view_wrapper.tcl scripts/view_ports.tcl
	$(call read_liberty_views,$*,$(word 1,$^),$(word 2,$^),$@.part) \
	  > $(VIEWS_CHECK)/liberty_$*.log 2>&1 || { tail -n 40 $(VIEWS_CHECK)/liberty_$*.log; false; }
	mv $@.part $@
	cat $@

# The read-back must fail on a late model whose one input arc was made
# 20 ps optimistic.
views-check-liberty-fault: $(VIEWS_BUILD)/$(DESIGN_TOP)_slow_late.lib $(VIEWS_BUILD)/$(DESIGN_TOP)_slow_early.lib \
    $(VIEWS_CHECK)/netlist_func_slow.txt scripts/model_fault.py scripts/read_views_liberty.tcl
	$(PYTHON) scripts/model_fault.py --model $(VIEWS_BUILD)/$(DESIGN_TOP)_slow_late.lib \
	  --ports $(VIEWS_CHECK)/netlist_func_slow.port_slack --shift-ps -20 --out $(VIEWS_CHECK)/fault_slow_late.lib \
	  > $(VIEWS_CHECK)/fault_port.txt
	status=0; $(call read_liberty_views,slow,$(VIEWS_CHECK)/fault_slow_late.lib,$(VIEWS_BUILD)/$(DESIGN_TOP)_slow_early.lib,$(VIEWS_CHECK)/fault.txt) \
	  > $(VIEWS_CHECK)/fault.log 2>&1 || status=$$?; \
	port=$$(cat $(VIEWS_CHECK)/fault_port.txt); \
	if [ $$status -eq 1 ] && grep -F "$$port " $(VIEWS_CHECK)/fault.txt | grep -q MISS; then \
	  echo "views-check-liberty-fault: the read-back failed on $$port made 20 ps optimistic, as it must"; \
	else \
	  echo "views-check-liberty-fault: FAIL, the read-back exited $$status on $$port made 20 ps optimistic"; false; \
	fi

# -----------------------------------------------------------------------------
# Scan enable in the shift mode
# -----------------------------------------------------------------------------
# Every SE pin of the hand-off netlist must have a setup and a hold check from
# scan_en under the stand-alone shift constraints, and meet both.
SCAN_ENABLE_CHECKS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK)/scan_enable_$(corner).txt)

define report_scan_enable
	SEQ_DIR=$(VIEW_SEQ_DIR) VIEW_CORNER=$(1) VIEWS=$(VIEWS_BUILD) SCAN_EN_DELAY_PS=$(2) RESULT=$(3) \
	  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/scan_enable_report.tcl
endef

views-check-scan-enable: $(SCAN_ENABLE_CHECKS)

$(VIEWS_CHECK)/scan_enable_%.txt: $(VIEWS_BUILD)/shift_%.sdc $(VIEWS_BUILD)/$(DESIGN_TOP).v \
    $(VIEWS_BUILD)/$(DESIGN_TOP).spef scripts/scan_enable_report.tcl scripts/view_ports.tcl \
    $(VIEW_SEQ_DIR)/clock_gates.txt
	mkdir -p $(VIEWS_CHECK)
	$(call report_scan_enable,$*,,$@.part) \
	  > $(VIEWS_CHECK)/scan_enable_$*.log 2>&1 || { tail -n 40 $(VIEWS_CHECK)/scan_enable_$*.log; false; }
	mv $@.part $@
	cat $@

# The report must fail when scan_en arrives 9,990 ps into the 10 ns period.
views-check-scan-enable-fault: $(VIEWS_CHECK)/scan_enable_slow.txt
	status=0; $(call report_scan_enable,slow,9990,$(VIEWS_CHECK)/scan_enable_fault.txt) \
	  > $(VIEWS_CHECK)/scan_enable_fault.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^worst setup slack: -" $(VIEWS_CHECK)/scan_enable_fault.txt; then \
	  echo "views-check-scan-enable-fault: the report failed with scan_en at 9,990 ps, as it must"; \
	else \
	  echo "views-check-scan-enable-fault: FAIL, the report exited $$status with scan_en at 9,990 ps"; false; \
	fi
