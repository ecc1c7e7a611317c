#!/usr/bin/env bash
# Lint the scheduler and run its two unit testbenches: run.sh [OUTDIR]
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/sched/unit}
mkdir -p "$out"

rtl="$root/rtl/pkg/jcr_pkg.sv $root/rtl/sched/sched_heap.sv $root/rtl/sched/sched_rate.sv $root/rtl/sched/sched_top.sv"
waiver=$root/tb/unit/sched/lint.vlt

verilator --lint-only -Wall "$waiver" $rtl --top-module sched_top

verilator --binary --timing --timescale 1ns/1ps -j 1 --top-module tb_sched_heap -Mdir "$out/heap" \
  "$waiver" $root/rtl/pkg/jcr_pkg.sv $root/rtl/sched/sched_heap.sv \
  $root/tb/unit/sched/tb_sched_heap.sv -o tb_sched_heap > "$out/heap.build.log"
"$out/heap/tb_sched_heap" | tee "$out/heap.log" | grep -E "PASSED|FAILED|ERROR|time-out"
grep -q "tb_sched_heap PASSED" "$out/heap.log"

verilator --binary --timing --timescale 1ns/1ps -j 1 --top-module tb_sched_top -Mdir "$out/top" \
  "$waiver" $rtl $root/tb/unit/sched/tb_sched_top.sv -o tb_sched_top > "$out/top.build.log"
"$out/top/tb_sched_top" | tee "$out/top.log" | grep -E "PASSED|FAILED|ERROR|time-out|departures"
grep -q "tb_sched_top PASSED" "$out/top.log"
