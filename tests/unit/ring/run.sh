#!/bin/bash
# ============================================================================
#  run.sh
#  Build and run the ring node testbench
# ============================================================================
# usage: tests/unit/ring/run.sh [RTL_FOLDER] [SEEDS...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
shift || true
seeds=${*:-1 2 3 4}

build=$root/build/ring/unit_$(basename "$rtl")
mkdir -p "$build"

verilator --binary --timing --timescale 1ns/10fs -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ring_tb -Mdir "$build" -o ring_tb \
  "$rtl/mxu_pkg.sv" "$rtl/mxu_sync_bit.sv" "$rtl/mxu_reset_sync.sv" \
  "$rtl/mxu_ring_node.sv" "$rtl/mxu_core_regs.sv" \
  "$root/tests/unit/ring/ring_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

status=0
for seed in $seeds; do
  "$build/ring_tb" +seed="$seed" > "$build/run_$seed.log" 2>&1 || true
  if [ "$(grep -c '^RING TEST PASS' "$build/run_$seed.log")" = 1 ] && ! grep -q '^FAIL' "$build/run_$seed.log"; then
    echo "seed $seed  PASS  $(grep '^writes' "$build/run_$seed.log")"
  else
    echo "seed $seed  FAIL"
    grep -m 5 '^FAIL' "$build/run_$seed.log" || tail -n 3 "$build/run_$seed.log"
    status=1
  fi
done
exit $status
