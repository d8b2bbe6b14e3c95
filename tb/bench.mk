# ----------------------------------------------------------------------------
# bench.mk  Testbench vectors and local bench runs
# ----------------------------------------------------------------------------

BENCH_DIR     ?= build/tb
BENCH_THREADS ?= 4
BENCH_PERIOD  ?= 1.25
BENCH_RTL      = rtl/mxu_pkg.sv $(filter-out rtl/mxu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_TB       = tb/mxu_axi_memory.sv tb/mxu_ring_driver.sv tb/hillstar_mxu_tb.sv
BENCH_SRAM     = $(BENCH_DIR)/fakeram_256x64.sv
BENCH_FLAGS    = --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BENCH_THREADS) \
                 --top-module hillstar_mxu_tb
BENCH_RUNS     = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

.PHONY: cases bench bench-build

# ============================================================================
# Vectors
# ============================================================================

cases:
	python3 model/fp32.py --self-test
	python3 model/gen_cases.py --out tests/cases

# ============================================================================
# Builds: the default lane count, and each lane count explicitly
# ============================================================================

# The kit's RAM model ORs each write into the old word, so the local build
# uses a plain write-through model of the same ports.
$(BENCH_SRAM):
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' \
	  'module fakeram_256x64 (output reg [63:0] rd_out, input [7:0] addr_in, input we_in,' \
	  '                       input [63:0] wd_in, input clk, input ce_in);' \
	  '  reg [63:0] mem [0:255];' \
	  '  always @(posedge clk) if (ce_in) begin' \
	  '    if (we_in) mem[addr_in] <= wd_in;' \
	  '    rd_out <= mem[addr_in];' \
	  '  end' \
	  'endmodule' > $@

$(BENCH_DIR)/default/Vhillstar_mxu_tb: $(BENCH_RTL) $(BENCH_TB) $(BENCH_SRAM)
	verilator $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/default $(BENCH_RTL) $(BENCH_SRAM) $(BENCH_TB)

$(BENCH_DIR)/lanes%/Vhillstar_mxu_tb: $(BENCH_RTL) $(BENCH_TB) $(BENCH_SRAM)
	verilator $(BENCH_FLAGS) +define+MXU_LANES=$* -Mdir $(BENCH_DIR)/lanes$* $(BENCH_RTL) $(BENCH_SRAM) $(BENCH_TB)

bench-build: $(BENCH_DIR)/default/Vhillstar_mxu_tb $(BENCH_DIR)/lanes2/Vhillstar_mxu_tb \
             $(BENCH_DIR)/lanes4/Vhillstar_mxu_tb

# ============================================================================
# Runs
# ============================================================================

# Every run of design.json on the default build, then the product run at
# two and at four lanes.
bench: bench-build
	@{ $(BENCH_RUNS) | sed 's|^|default |'; echo 'lanes2 +test=workload'; echo 'lanes4 +test=workload'; } | \
	{ status=0; \
	while read -r build arguments; do \
	  name=$$build,$$(echo "$$arguments" | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/$$build/Vhillstar_mxu_tb $$arguments +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$name.log | tail -1); \
	  printf '%-36s %-11s %6.2f s  %s\n' "$$name" "$${verdict:-BENCH FAIL}" "$$seconds" \
	    "$$(grep '^FIGURE' $(BENCH_DIR)/$$name.log | tr '\n' ' ')"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status; }
