#!/usr/bin/env bash
# Unit test of the ports' time copy
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${TB_OUT:-$root/build/unit/planner}
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_time_copy \
  -Mdir "$out/obj" -o tb ${TB_DEFINES:-} "$root/rtl/pkg/jcr_pkg.sv" "$root/rtl/tx/tx_time_copy.sv" \
  "$root/tb/unit/planner/tb_time_copy.sv" > "$out/build.log"
"$out/obj/tb" | tee "$out/run.log" | tail -3

grep -q "^tb_time_copy: 1 passed, 0 failed" "$out/run.log"
