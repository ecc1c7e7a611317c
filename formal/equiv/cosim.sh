#!/usr/bin/env bash
# Random co-simulation of tx_plan_port against its form at an earlier commit:
# cosim.sh COMMIT CYCLES OUTDIR [SEEDS], with DROP_LEAD in ticks for the current form (2600)
set -euo pipefail
commit=$1; cycles=$2; out=$3; seeds=${4:-1 2}
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$out"

git -C "$root" show "$commit:rtl/tx/tx_plan_port.sv" | sed "s/^module tx_plan_port\b/module tx_plan_port_before/" > "$out/tx_plan_port_before.sv"
defines="+define+DROP_LEAD=${DROP_LEAD:-2600}"
grep -q "early_load" "$out/tx_plan_port_before.sv" && defines="$defines +define+BEFORE_EARLY_LOAD"
grep -q "report_room" "$out/tx_plan_port_before.sv" && defines="$defines +define+BEFORE_REPORT_ROOM"
sources=$(sed -e 's/#.*//' -e '/^\s*$/d' -e "s|^|$root/|" "$root/flow/units/planner.f" | tr '\n' ' ')

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_port_equiv $defines \
  -Mdir "$out/obj" -o tb $sources "$out/tx_plan_port_before.sv" "$root/formal/equiv/tb_port_equiv.sv" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

failed=0
for seed in $seeds; do
  "$out/obj/tb" +verilator+seed+$seed +cycles=$cycles > "$out/run_$seed.log" 2>&1 || true
  echo "seed $seed: $(grep -E '^cycles' "$out/run_$seed.log" || echo 'no summary')"
  grep -E "^mismatch" "$out/run_$seed.log" | head -3 || true
  grep -q "^PASS" "$out/run_$seed.log" || failed=1
done
exit $failed
