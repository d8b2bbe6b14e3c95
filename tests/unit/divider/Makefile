# ============================================================================
#  Makefile
#  Divider unit test
# ============================================================================

REPO    := $(abspath ../../..)
BUILD   ?= $(REPO)/build/arith/divider
PYTHON  ?= python3
SEED    ?= 1
STALL   ?= 30
JOBS    ?= 3

RTL     := $(REPO)/rtl/mxu_pkg.sv $(REPO)/rtl/mxu_clock_gate.sv $(REPO)/rtl/mxu_divider.sv
BENCH   := tb_mxu_divider.sv
BINARY  := $(BUILD)/obj/Vtb_mxu_divider
CASES   := $(BUILD)/cases

.PHONY: test negative clean

test: $(BINARY) $(CASES)/instructions.hex
	$(BINARY) +cases=$(CASES) +stall=$(STALL)

# A corrupted expected word must make the testbench fail.
negative: $(BINARY) $(CASES)/instructions.hex
	mkdir -p $(BUILD)/broken
	cp $(CASES)/memory_init.hex $(CASES)/instructions.hex $(BUILD)/broken/
	$(PYTHON) -c "import sys; lines = open(sys.argv[1]).read().split(); lines[64 * 50 + 3] = '%08x' % (int(lines[64 * 50 + 3], 16) ^ 1); open(sys.argv[2], 'w').write('\n'.join(lines) + '\n')" $(CASES)/memory_expected.hex $(BUILD)/broken/memory_expected.hex
	! $(BINARY) +cases=$(BUILD)/broken +stall=$(STALL)
	@echo "PASS: corrupted expected image rejected"

$(CASES)/instructions.hex: gen_divider_cases.py
	mkdir -p $(CASES)
	$(PYTHON) gen_divider_cases.py $(CASES) --seed $(SEED)

$(BINARY): $(RTL) $(BENCH) lint.vlt
	mkdir -p $(BUILD)/obj
	verilator --binary --timing -Wall --top-module tb_mxu_divider \
	  --build-jobs $(JOBS) -Mdir $(BUILD)/obj lint.vlt $(RTL) $(BENCH)

clean:
	rm -rf $(BUILD)
