#!/usr/bin/env bash
# Lint the scheduler and run its two unit testbenches: run.sh [OUTDIR]
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/sched/unit}
mkdir -p "$out"

rtl="$root/rtl/pkg/jcr_pkg.sv $root/rtl/common/reset_copy.sv $root/rtl/sched/sched_heap.sv $root/rtl/sched/sched_rate.sv $root/rtl/sched/sched_top.sv"
waiver=$root/tb/unit/sched/lint.vlt

verilator --lint-only -Wall "$waiver" $rtl --top-module sched_top

verilator --binary --timing --timescale 1ns/1ps -j 1 --x-initial unique --top-module tb_sched_heap -Mdir "$out/heap" \
  "$waiver" $root/rtl/pkg/jcr_pkg.sv $root/rtl/common/reset_copy.sv $root/rtl/sched/sched_heap.sv \
  $root/tb/unit/sched/tb_sched_heap.sv -o tb_sched_heap > "$out/heap.build.log"

verilator --binary --timing --timescale 1ns/1ps -j 1 --x-initial unique --top-module tb_sched_top -Mdir "$out/top" \
  "$waiver" $rtl $root/tb/unit/sched/tb_sched_top.sv -o tb_sched_top > "$out/top.build.log"

# Registers without a reset start from random values, a different set for
# each seed, so a register that has lost a reset it needs shows up. The seeds
# run side by side, and their logs are read in order once all have ended.
seeds=${UNIT_SEEDS:-1 2 3 6 9}
for seed in $seeds; do
  options="+verilator+rand+reset+2 +verilator+seed+$seed"
  { "$out/heap/tb_sched_heap" $options > "$out/heap_$seed.log" 2>&1 || true
    "$out/top/tb_sched_top" $options > "$out/top_$seed.log" 2>&1 || true; } &
done
wait

failed=0
for seed in $seeds; do
  echo "== power-up seed $seed"
  grep -E "PASSED|FAILED|ERROR|time-out" "$out/heap_$seed.log" | head -20 || true
  grep -E "ERROR|time-out" "$out/top_$seed.log" | head -20 || true
  grep -E "PASSED|FAILED" "$out/top_$seed.log" || true
  grep -q "tb_sched_heap PASSED" "$out/heap_$seed.log" || failed=1
  grep -q "tb_sched_top PASSED" "$out/top_$seed.log" || failed=1
done
exit $failed
