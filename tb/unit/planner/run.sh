#!/usr/bin/env bash
# Unit test of the ports' time copy
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${TB_OUT:-$root/build/unit/planner}
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --top-module tb_time_copy \
  -Mdir "$out/obj" -o tb ${TB_DEFINES:-} "$root/rtl/pkg/jcr_pkg.sv" "$root/rtl/tx/tx_time_copy.sv" \
  "$root/tb/unit/planner/tb_time_copy.sv" > "$out/build.log"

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
  grep "^tb_time_copy\|ERROR" "$out/run_$seed.log" | head -8 || true
  grep -q "^tb_time_copy: 1 passed, 0 failed" "$out/run_$seed.log" || failed=1
done
exit $failed
