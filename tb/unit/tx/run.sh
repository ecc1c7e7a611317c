#!/usr/bin/env bash
# Build and run the tx unit testbench; exits non-zero unless it prints PASS
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${TB_UNIT_OUT:-$root/build/unit/tx}
mkdir -p "$out"

sources=$(sed -e 's/#.*//' -e '/^\s*$/d' -e "s|^|$root/|" "$root/flow/units/tx.f" | tr '\n' ' ')

verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tb_tx \
  -Mdir "$out/obj" -o tb_tx $sources "$root/tb/unit/tx/tb_tx.sv" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

"$out/obj/tb_tx" > "$out/run.log" 2>&1 || true
grep -E "ERROR|PASS|FAIL" "$out/run.log" | head -40
grep -q "^PASS" "$out/run.log"
