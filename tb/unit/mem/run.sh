#!/usr/bin/env bash
# Build and run the memory unit testbench; extra arguments go to the simulation
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${TB_OUT:-$root/build/unit/mem}
mkdir -p "$out"

sources=$(sed -e 's/#.*//' -e '/^\s*$/d' -e "s|^|$root/|" "$root/flow/units/mem.f" | tr '\n' ' ')

verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --x-initial unique --top-module tb_mem -Mdir "$out/obj" -o tb_mem $sources \
  "$root/tb/unit/mem/sdram_model.sv" "$root/tb/unit/mem/tb_mem.sv" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

# Registers without a reset start from random values, a different set for
# each seed, so a register that has lost a reset it needs shows up. The seeds
# run side by side, and their logs are read in order once all have ended.
seeds=${UNIT_SEEDS:-1 2 3 6 9}
for seed in $seeds; do
  "$out/obj/tb_mem" +verilator+rand+reset+2 +verilator+seed+$seed "$@" > "$out/run_$seed.log" 2>&1 &
done
wait

failed=0
for seed in $seeds; do
  echo "== power-up seed $seed"
  grep -E "ERROR|PASS|FAIL|done at|registers:|carry:|efficiency" "$out/run_$seed.log" | head -40
  grep -q "^PASS tb_mem" "$out/run_$seed.log" || failed=1
done
exit $failed
