#!/usr/bin/env bash
# Unit tests of the clock-crossing library
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${TB_OUT:-$root/build/unit/common}
gray_source=${GRAY_SOURCE:-$root/rtl/common/gray_count_sync.sv}
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module tb_async_fifo \
  -Mdir "$out/obj" -o tb "$root/rtl/common/sync_bits.sv" "$root/rtl/common/xdom_link_side.sv" \
  "$root/rtl/common/xdom_link.sv" "$root/rtl/common/gray_pointer_sync.sv" "$root/rtl/common/async_fifo.sv" "$root/tb/unit/common/tb_async_fifo.sv" > "$out/build.log"
"$out/obj/tb" | tee "$out/run.log" | tail -3

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module tb_gray_count_sync \
  -Mdir "$out/obj_gray" -o tb "$gray_source" "$root/tb/unit/common/tb_gray_count_sync.sv" > "$out/build_gray.log"
"$out/obj_gray/tb" | tee "$out/run_gray.log" | grep "^tb_gray\|ERROR" | head -12

grep -q "tb_async_fifo: 1 passed, 0 failed" "$out/run.log"
grep -q "^tb_gray_count_sync: passed" "$out/run_gray.log"
