#!/usr/bin/env bash
# Build and run the rx unit testbench
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${RX_TB_OUT:-$root/build/unit/rx}
mkdir -p "$out"

sources=$(sed -e 's/#.*//' -e '/^\s*$/d' -e "s|^|$root/|" "$root/flow/units/rx.f" | tr '\n' ' ')

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --top-module tb_rx \
  -Mdir "$out/obj" -o tb_rx $sources "$root/tb/unit/rx/tb_rx.sv" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

# The block RAM wrapper runs in its behavioural form beside its cell form on the
# DP16KD model of the netlist simulation, renamed so that one build holds both.
{ echo '`define EBR_CELLS'
  sed 's/^module ebr_ram\b/module ebr_ram_cells/' "$root/rtl/common/ebr_ram.sv"
  echo '`undef EBR_CELLS'; } > "$out/ebr_ram_cells.sv"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --x-initial unique \
  --top-module tb_ebr_ram -Mdir "$out/ebr_obj" -o tb_ebr_ram "$root/rtl/common/ebr_ram.sv" "$out/ebr_ram_cells.sv" \
  "$root/tb/gate/ecp5_models.v" "$root/tb/unit/rx/tb_ebr_ram.sv" > "$out/ebr_build.log" 2>&1 \
  || { tail -30 "$out/ebr_build.log"; exit 1; }

# Registers without a reset start from random values, a different set for
# each seed, so a register that has lost a reset it needs shows up. The seeds
# run side by side, and their logs are read in order once all have ended.
seeds=${UNIT_SEEDS:-1 2 3 6 9}
for seed in $seeds; do
  { status=0
    timeout 600 "$out/obj/tb_rx" +verilator+rand+reset+2 +verilator+seed+$seed > "$out/run_$seed.log" 2>&1 || status=$?
    echo $status > "$out/status_$seed"; } &
done
{ status=0
  timeout 600 "$out/ebr_obj/tb_ebr_ram" +verilator+rand+reset+2 +verilator+seed+1 > "$out/ebr_run.log" 2>&1 || status=$?
  echo $status > "$out/ebr_status"; } &
wait

failed=0
for seed in $seeds; do
  log=$out/run_$seed.log
  status=$(cat "$out/status_$seed")
  echo "== power-up seed $seed"
  grep -E "^FAIL" "$log" | head -40 || true
  grep -E "frames sent|^tb_rx:" "$log" || true

  # A run that stops early or never prints its summary counts as failed.
  if [ "$status" -ne 0 ]; then
    echo "tb_rx exited with status $status"
    failed=1
  elif ! grep -qE "^tb_rx: [0-9]+ passed, 0 failed$" "$log"; then
    failed=1
  fi
done
echo "== block RAM wrapper against the DP16KD model"
grep -E "^FAIL" "$out/ebr_run.log" | head -20 || true
grep -E "^tb_ebr_ram:" "$out/ebr_run.log" || true
status=$(cat "$out/ebr_status")
if [ "$status" -ne 0 ]; then
  echo "tb_ebr_ram exited with status $status"
  failed=1
elif ! grep -qE "^tb_ebr_ram: [0-9]+ passed, 0 failed$" "$out/ebr_run.log"; then
  failed=1
fi
exit $failed
