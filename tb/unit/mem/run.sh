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

# Registers without a reset start from zero in the first run and from random
# values in the second, which must not change any result.
for start in zero random; do
  case $start in
    zero)   options="" ;;
    random) options="+verilator+rand+reset+2 +verilator+seed+11" ;;
  esac
  echo "== power-up values: $start"
  "$out/obj/tb_mem" $options "$@" > "$out/run_$start.log" 2>&1 || true
  grep -E "ERROR|PASS|FAIL|done at|registers:|carry:|efficiency" "$out/run_$start.log" | head -40
  grep -q "^PASS tb_mem" "$out/run_$start.log"
done
