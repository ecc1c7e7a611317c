#!/usr/bin/env bash
# Unit test of the slip loop
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${SLIP_TB_OUT:-$root/build/unit/slip}
rm -rf "$out/obj" "$out/run.log"
mkdir -p "$out"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 1 --top-module tb_slip_loop \
    -Mdir "$out/obj" -o tb "$root/rtl/pkg/jcr_pkg.sv" "$root/rtl/sched/slip_loop.sv" \
    "$root/tb/unit/slip/tb_slip_loop.sv" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "tb_slip_loop: build failed"
  exit 1
fi
"$out/obj/tb" | tee "$out/run.log" | tail -12
grep -q "tb_slip_loop: PASS" "$out/run.log"
