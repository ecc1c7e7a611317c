#!/usr/bin/env bash
# Unit test of the slip loop
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${SLIP_TB_OUT:-$root/build/unit/slip}
rm -rf "$out/obj" "$out"/run*.log
mkdir -p "$out"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 1 --x-initial unique --top-module tb_slip_loop \
    -Mdir "$out/obj" -o tb "$root/rtl/pkg/jcr_pkg.sv" "$root/rtl/common/reset_copy.sv" "$root/rtl/sched/slip_loop.sv" \
    "$root/tb/unit/slip/tb_slip_loop.sv" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "tb_slip_loop: build failed"
  exit 1
fi

# Registers without a reset start from random values, a different set for
# each seed, so a register that has lost a reset it needs shows up. The seeds
# run side by side, and their logs are read in order once all have ended.
seeds=${UNIT_SEEDS:-1 2 3 6 9}
for seed in $seeds; do
  "$out/obj/tb" +verilator+rand+reset+2 +verilator+seed+$seed > "$out/run_$seed.log" 2>&1 &
done
wait

failed=0
for seed in $seeds; do
  echo "== power-up seed $seed"
  tail -12 "$out/run_$seed.log"
  grep -q "tb_slip_loop: PASS" "$out/run_$seed.log" || failed=1
done
exit $failed
