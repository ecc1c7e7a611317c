#!/usr/bin/env bash
# Build and run the tx unit testbench; exits non-zero unless it prints PASS
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${TB_OUT:-${TB_UNIT_OUT:-$root/build/unit/tx}}
refill_source=${REFILL_SOURCE:-$root/rtl/tx/tx_refill.sv}
mkdir -p "$out"

sources=$(sed -e 's/#.*//' -e '/^\s*$/d' -e "s|^|$root/|" -e "s|^$root/rtl/tx/tx_refill.sv\$|$refill_source|" \
  "$root/flow/units/tx.f" | tr '\n' ' ')
case " $sources " in
  *" $refill_source "*) ;;
  *) echo "run.sh: $refill_source is not in the source list" >&2; exit 1 ;;
esac

verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --x-initial unique --top-module tb_tx \
  -Mdir "$out/obj" -o tb_tx $sources "$root/tb/unit/tx/tb_tx.sv" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

# Registers without a reset start from random values, a different set for
# each seed, so a register that has lost a reset it needs shows up. The seeds
# run side by side, and their logs are read in order once all have ended.
seeds=${UNIT_SEEDS:-1 2 3 6 9}
for seed in $seeds; do
  "$out/obj/tb_tx" +verilator+rand+reset+2 +verilator+seed+$seed > "$out/run_$seed.log" 2>&1 &
done
wait

failed=0
for seed in $seeds; do
  echo "== power-up seed $seed"
  grep "ERROR" "$out/run_$seed.log" | head -40 || true
  grep -E "^line requests|^decision times|^drop runs|^PASS|^FAIL" "$out/run_$seed.log" || true
  grep -q "^PASS" "$out/run_$seed.log" || failed=1
done
exit $failed
