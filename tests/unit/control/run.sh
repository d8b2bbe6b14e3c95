#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh  Builds and runs the control unit benches
# ----------------------------------------------------------------------------
# usage: run.sh [--rtl DIR] [--build DIR] [--only REGEX]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=$root/rtl
build=$root/build/control
only=.
while [ $# -gt 0 ]; do
  case $1 in
    --rtl)   rtl=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --only)  only=$2; shift 2 ;;
    *)       echo "unknown option $1"; exit 2 ;;
  esac
done
mkdir -p "$build"

# ============================================================================
# Vectors
# ============================================================================

python3 "$here/gen_lane_vectors.py" --out "$build/vectors/product" --scenario product --seed 1 &
product_vectors=$!
python3 "$here/gen_lane_vectors.py" --out "$build/vectors/accumulate" --scenario accumulate --seed 3 &
accumulate_vectors=$!
python3 "$here/gen_lane_vectors.py" --out "$build/vectors/mixed" --scenario mixed --seed 2 || exit 1
wait $product_vectors || exit 1
wait $accumulate_vectors || exit 1

# ============================================================================
# Builds
# ============================================================================

# Every model is verilated first. The Verilator run-time objects are compiled
# once and shared, and the models are then compiled three at a time.
optimize="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
runtime="verilated.o verilated_threads.o verilated_timing.o"

verilate() {
  local name=$1 top=$2 defines=$3; shift 3
  rm -rf "$build/obj_$name"
  verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style $defines \
    --top-module "$top" -Mdir "$build/obj_$name" "$@" > "$build/build_$name.log" 2>&1
}

compile() {
  local name=$1 top=$2
  # shellcheck disable=SC2086
  make -C "$build/obj_$name" -f "V$top.mk" $optimize >> "$build/build_$name.log" 2>&1
}

common="$rtl/mxu_pkg.sv $rtl/mxu_clock_gate.sv"
lanes="$rtl/mxu_fma_lane.sv $rtl/mxu_lane_ctrl.sv $here/tb_cache_model.sv $here/tb_lane_ctrl.sv"
declare -A sources=(
  [queue]="tb_queue||$common $rtl/mxu_queue.sv $here/tb_queue.sv"
  [dispatch]="tb_dispatch||$common $rtl/mxu_queue.sv $rtl/mxu_dispatch.sv $here/tb_dispatch.sv"
  [lane4]="tb_lane_ctrl|+define+MXU_LANES=4|$common $lanes"
  [lane2]="tb_lane_ctrl|+define+MXU_LANES=2|$common $lanes"
  [copy]="tb_copy||$common $rtl/mxu_copy.sv $here/tb_cache_model.sv $here/tb_copy.sv"
)

tests=(
  "dispatch_seed1|dispatch|+seed=1"
  "dispatch_seed2|dispatch|+seed=2 +count=2000"
  "lane4_product|lane4|+vectors=$build/vectors/product +limit=9100 +figure=1"
  "lane4_accumulate|lane4|+vectors=$build/vectors/accumulate +limit=9100 +figure=1"
  "lane4_mixed_stall0|lane4|+vectors=$build/vectors/mixed +stall=0"
  "lane4_mixed_stall30|lane4|+vectors=$build/vectors/mixed +stall=30"
  "lane4_mixed_stall70|lane4|+vectors=$build/vectors/mixed +stall=70"
  "lane4_mixed_write_stall95|lane4|+vectors=$build/vectors/mixed +stall=30 +write_stall=95"
  "lane2_product|lane2|+vectors=$build/vectors/product +limit=18200 +figure=1"
  "lane2_accumulate|lane2|+vectors=$build/vectors/accumulate +limit=18200 +figure=1"
  "lane2_mixed_stall0|lane2|+vectors=$build/vectors/mixed +stall=0"
  "lane2_mixed_stall30|lane2|+vectors=$build/vectors/mixed +stall=30"
  "lane2_mixed_stall70|lane2|+vectors=$build/vectors/mixed +stall=70"
  "lane2_mixed_write_stall95|lane2|+vectors=$build/vectors/mixed +stall=30 +write_stall=95"
  "copy|copy|+seed=1"
  "queue|queue|"
)

# longest builds first
needed=()
for entry in "${tests[@]}"; do
  IFS='|' read -r name binary arguments <<< "$entry"
  if [[ $name =~ $only ]] && [[ ! " ${needed[*]} " =~ " $binary " ]]; then
    needed+=("$binary")
  fi
done

for binary in "${needed[@]}"; do
  IFS='|' read -r top defines files <<< "${sources[$binary]}"
  # shellcheck disable=SC2086
  verilate "$binary" "$top" "$defines" $files &
done
wait

first=${needed[0]}
IFS='|' read -r top defines files <<< "${sources[$first]}"
# shellcheck disable=SC2086
make -C "$build/obj_$first" -f "V$top.mk" $optimize $runtime > "$build/build_runtime.log" 2>&1
for binary in "${needed[@]:1}"; do
  for object in $runtime; do
    cp -p "$build/obj_$first/$object" "$build/obj_$first/${object%.o}.d" "$build/obj_$binary/" 2>/dev/null
  done
done

running=0
for binary in "${needed[@]}"; do
  IFS='|' read -r top defines files <<< "${sources[$binary]}"
  compile "$binary" "$top" &
  running=$((running + 1))
  if [ $running -ge 3 ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# ============================================================================
# Runs
# ============================================================================

passed=0
failed=0
for entry in "${tests[@]}"; do
  IFS='|' read -r name binary arguments <<< "$entry"
  [[ $name =~ $only ]] || continue
  IFS='|' read -r top defines files <<< "${sources[$binary]}"
  log=$build/run_$name.log
  if [ ! -x "$build/obj_$binary/V$top" ]; then
    echo "FAIL $name (build failed, see $build/build_$binary.log)"
    failed=$((failed + 1))
    continue
  fi
  # shellcheck disable=SC2086
  timeout 120 "$build/obj_$binary/V$top" $arguments > "$log" 2>&1
  status=$?
  grep -h "^FIGURE" "$log" | sed "s/^/$name: /"
  if [ $status -eq 0 ] && grep -q "^PASS $top" "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, see $log)"
    grep -m 5 "^ERROR" "$log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
