#!/usr/bin/env bash
# Unit tests of the clock-crossing library
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${TB_OUT:-$root/build/unit/common}
gray_source=${GRAY_SOURCE:-$root/rtl/common/gray_count_sync.sv}
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique \
  --top-module tb_async_fifo -Mdir "$out/obj" -o tb "$root/rtl/common/sync_bits.sv" \
  "$root/rtl/common/xdom_link_side.sv" "$root/rtl/common/xdom_link.sv" "$root/rtl/common/gray_pointer_sync.sv" "$root/rtl/common/async_fifo.sv" \
  "$root/tb/unit/common/tb_async_fifo.sv" > "$out/build.log"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique \
  --top-module tb_gray_count_sync -Mdir "$out/obj_gray" -o tb "$gray_source" \
  "$root/tb/unit/common/tb_gray_count_sync.sv" > "$out/build_gray.log"

# Registers without a reset start from random values, a different set for
# each seed, so a register that has lost a reset it needs shows up. The seeds
# run side by side, and their logs are read in order once all have ended.
seeds=${UNIT_SEEDS:-1 2 3 6 9}
for seed in $seeds; do
  options="+verilator+rand+reset+2 +verilator+seed+$seed"
  { "$out/obj/tb" $options > "$out/run_$seed.log" 2>&1 || true
    "$out/obj_gray/tb" $options > "$out/run_gray_$seed.log" 2>&1 || true; } &
done
wait

failed=0
for seed in $seeds; do
  echo "== power-up seed $seed"
  grep "async_fifo\|ERROR" "$out/run_$seed.log" | head -12 || true
  grep "^tb_gray\|ERROR" "$out/run_gray_$seed.log" | head -12 || true
  grep -q "tb_async_fifo: 1 passed, 0 failed" "$out/run_$seed.log" || failed=1
  grep -q "^tb_gray_count_sync: passed" "$out/run_gray_$seed.log" || failed=1
done
exit $failed
