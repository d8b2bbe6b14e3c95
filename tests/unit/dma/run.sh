#!/bin/bash
# ============================================================================
#  run.sh
#  Build and run the DMA unit testbench
# ============================================================================
# usage: tests/unit/dma/run.sh [seed ...]   (from the repository root)
# RTL_DIR selects another RTL folder, BUILD_DIR another build folder.

set -euo pipefail

RTL_DIR=${RTL_DIR:-rtl}
BUILD_DIR=${BUILD_DIR:-build/dma/sim}
SEEDS=("$@")
if [ ${#SEEDS[@]} -eq 0 ]; then
  SEEDS=(1 2 3 4)
fi

mkdir -p "$BUILD_DIR"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_mxu_dma -Mdir "$BUILD_DIR/obj" -o tb_mxu_dma \
  "$RTL_DIR/mxu_pkg.sv" "$RTL_DIR/mxu_clock_gate.sv" \
  "$RTL_DIR/mxu_dma_load.sv" "$RTL_DIR/mxu_dma_store.sv" "$RTL_DIR/mxu_dma.sv" \
  tests/unit/dma/tb_mxu_dma.sv > "$BUILD_DIR/build.log" 2>&1 \
  || { tail -30 "$BUILD_DIR/build.log"; echo "tb_mxu_dma BUILD FAILED"; exit 1; }

status=0
for seed in "${SEEDS[@]}"; do
  log="$BUILD_DIR/seed_$seed.log"
  if ! timeout 120 "$BUILD_DIR/obj/tb_mxu_dma" +seed="$seed" > "$log" 2>&1; then
    status=1
  fi
  # a run counts only with its pass line
  if ! grep -q "tb_mxu_dma PASSED" "$log"; then
    status=1
  fi
  grep -m 3 "^FAIL" "$log" || true
  grep "^tb_mxu_dma" "$log" | tail -2
done

if [ $status -ne 0 ]; then
  echo "tb_mxu_dma FAILED"
  exit 1
fi
echo "tb_mxu_dma all seeds passed"
