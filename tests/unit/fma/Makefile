# ============================================================================
#  Makefile
#  FMA lane unit test
# ============================================================================

REPO    := $(abspath ../../..)
BUILD   ?= $(REPO)/build/arith/fma
PYTHON  ?= python3
SEED    ?= 1
RANDOM  ?= 4000
JOBS    ?= 3

RTL     := $(REPO)/rtl/mxu_fma_lane.sv
BENCH   := tb_mxu_fma_lane.sv
BINARY  := $(BUILD)/obj/Vtb_mxu_fma_lane
VECTORS := $(BUILD)/vectors.txt

.PHONY: test negative clean

test: $(BINARY) $(VECTORS)
	$(BINARY) +vectors=$(VECTORS)

# A corrupted expected value must make the testbench fail.
negative: $(BINARY) $(VECTORS)
	$(PYTHON) -c "import sys; lines = open(sys.argv[1]).read().splitlines(); fields = lines[-1].split(); fields[5] = '%08x' % (int(fields[5], 16) ^ 1); lines[-1] = ' '.join(fields); open(sys.argv[2], 'w').write('\n'.join(lines) + '\n')" $(VECTORS) $(BUILD)/vectors_broken.txt
	! $(BINARY) +vectors=$(BUILD)/vectors_broken.txt
	@echo "PASS: corrupted vector file rejected"

$(VECTORS): gen_fma_vectors.py
	mkdir -p $(BUILD)
	$(PYTHON) gen_fma_vectors.py $@ --seed $(SEED) --random $(RANDOM)

$(BINARY): $(RTL) $(BENCH)
	mkdir -p $(BUILD)/obj
	verilator --binary --timing -Wall --top-module tb_mxu_fma_lane \
	  --build-jobs $(JOBS) -Mdir $(BUILD)/obj $(RTL) $(BENCH)

clean:
	rm -rf $(BUILD)
