# ============================================================================
#  Makefile
#  Matrix cache unit test
# ============================================================================

REPO    := $(abspath ../../..)
BUILD   ?= $(REPO)/build/cache
SEED    ?= 1
CYCLES  ?= 60000
JOBS    ?= 2
PYTHON  ?= python3

SRAM    := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
GATE    ?= $(REPO)/rtl/mxu_clock_gate.sv
RTL     := $(REPO)/rtl/mxu_pkg.sv \
           $(GATE) \
           $(REPO)/rtl/mxu_xlate.sv \
           $(REPO)/rtl/mxu_bank.sv \
           $(REPO)/rtl/mxu_arbiter.sv \
           $(REPO)/rtl/mxu_read_adapter.sv \
           $(REPO)/rtl/mxu_write_scatter.sv \
           $(REPO)/rtl/mxu_cache.sv
BENCH   := tb_mxu_cache.sv
BINARY  := $(BUILD)/obj/Vtb_mxu_cache
WRITE_BENCH  := tb_mxu_cache_write.sv
WRITE_BINARY := $(BUILD)/write/Vtb_mxu_cache_write

VERILATOR_FLAGS := --binary --timing -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
                   --build-jobs $(JOBS) --threads 1 bench.vlt

.PHONY: test write lint mutants write-mutants clean

test: $(BINARY)
	$(BINARY) +seed=$(SEED) +cycles=$(CYCLES)

write: $(WRITE_BINARY)
	$(WRITE_BINARY) +seed=$(SEED)

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module mxu_cache bench.vlt $(RTL) $(SRAM)

# Each planted defect must make the bench fail
mutants:
	$(PYTHON) run_mutants.py $(BUILD)/mutants --jobs $(JOBS)

write-mutants:
	$(PYTHON) run_mutants.py $(BUILD)/write_mutants --jobs $(JOBS) --bench tb_mxu_cache_write

$(BINARY): $(RTL) $(BENCH) bench.vlt
	@test -f $(SRAM) || { echo "FAIL: $(SRAM) not found (FLOW_HOME)"; exit 1; }
	mkdir -p $(BUILD)/obj
	verilator $(VERILATOR_FLAGS) --top-module tb_mxu_cache -Mdir $(BUILD)/obj $(RTL) $(SRAM) $(BENCH)

$(WRITE_BINARY): $(RTL) $(WRITE_BENCH) bench.vlt
	@test -f $(SRAM) || { echo "FAIL: $(SRAM) not found (FLOW_HOME)"; exit 1; }
	mkdir -p $(BUILD)/write
	verilator $(VERILATOR_FLAGS) --top-module tb_mxu_cache_write -Mdir $(BUILD)/write \
	    $(RTL) $(SRAM) $(WRITE_BENCH)

clean:
	rm -rf $(BUILD)
