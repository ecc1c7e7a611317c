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

verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tb_tx \
  -Mdir "$out/obj" -o tb_tx $sources "$root/tb/unit/tx/tb_tx.sv" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

"$out/obj/tb_tx" > "$out/run.log" 2>&1 || true
grep "ERROR" "$out/run.log" | head -40 || true
grep -E "^line requests|^decision times|^PASS|^FAIL" "$out/run.log" || true
grep -q "^PASS" "$out/run.log"
