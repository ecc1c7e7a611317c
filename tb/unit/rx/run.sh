#!/usr/bin/env bash
# Build and run the rx unit testbench
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${RX_TB_OUT:-$root/build/unit/rx}
mkdir -p "$out"

sources=$(sed -e 's/#.*//' -e '/^\s*$/d' -e "s|^|$root/|" "$root/flow/units/rx.f" | tr '\n' ' ')

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_rx \
  -Mdir "$out/obj" -o tb_rx $sources "$root/tb/unit/rx/tb_rx.sv" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

status=0
timeout 600 "$out/obj/tb_rx" > "$out/run.log" 2>&1 || status=$?
grep -E "^FAIL" "$out/run.log" | head -40 || true
grep -E "frames sent|^tb_rx:" "$out/run.log" || true

# A run that stops early or never prints its summary counts as failed.
[ "$status" -eq 0 ] || { echo "tb_rx exited with status $status"; exit 1; }
grep -qE "^tb_rx: [0-9]+ passed, 0 failed$" "$out/run.log"
