#!/usr/bin/env bash
# Build and run the rewrite unit testbench; exits non-zero unless it prints PASS
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${TB_OUT:-${TB_UNIT_OUT:-$root/build/unit/rewrite}}
mkdir -p "$out"

sources=$(sed -e 's/#.*//' -e '/^\s*$/d' -e "s|^|$root/|" "$root/flow/units/tx.f" | tr '\n' ' ')

verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --x-initial unique --top-module tb_rewrite \
  -Mdir "$out/obj" -o tb_rewrite $sources "$root/tb/unit/rewrite/tb_rewrite.sv" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

# Registers and memories without a reset start from random values, a
# different set for each seed.
failed=0
for seed in ${UNIT_SEEDS:-1 2}; do
  echo "== power-up seed $seed"
  "$out/obj/tb_rewrite" +verilator+rand+reset+2 +verilator+seed+$seed > "$out/run_$seed.log" 2>&1 || true
  grep "ERROR" "$out/run_$seed.log" | head -40 || true
  grep -E "^line requests|^profile reads|^frames|^PASS|^FAIL" "$out/run_$seed.log" || true
  grep -q "^PASS" "$out/run_$seed.log" || failed=1
done
exit $failed
