#!/usr/bin/env bash
# Unit test of the clock-crossing library
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/common
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_async_fifo \
  -Mdir "$out/obj" -o tb "$root/rtl/common/sync_bits.sv" "$root/rtl/common/xdom_link_side.sv" \
  "$root/rtl/common/xdom_link.sv" "$root/rtl/common/async_fifo.sv" "$root/tb/unit/common/tb_async_fifo.sv" > "$out/build.log"
"$out/obj/tb" | tee "$out/run.log" | tail -3
grep -q "tb_async_fifo: 1 passed, 0 failed" "$out/run.log"
