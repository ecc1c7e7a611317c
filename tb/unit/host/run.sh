#!/usr/bin/env bash
# Lint and unit tests of the host side and reset controller; "run.sh top" lints jcr_top instead
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${HOST_TB_OUT:-$root/build/unit/host}
mkdir -p "$out"
cd "$root"

list() { sed -e 's/#.*//' -e '/^\s*$/d' "$1" | tr '\n' ' '; }

if [ "${1:-}" = top ]; then
  verilator --lint-only -Wall --timing --top-module jcr_top tb/unit/host/lint.vlt $(list flow/units/top.f) \
    > "$out/lint_jcr_top.log" 2>&1 || { grep "^%" "$out/lint_jcr_top.log"; exit 1; }
  echo "PASS lint jcr_top"
  exit 0
fi

# lint
for top in host_top reset_ctrl clocks; do
  verilator --lint-only -Wall --timing --top-module $top tb/unit/host/lint.vlt \
    $(list flow/units/host.f) rtl/top/clocks.sv rtl/top/reset_ctrl.sv > "$out/lint_$top.log" 2>&1 \
    || { grep "^%" "$out/lint_$top.log"; exit 1; }
done
echo "PASS lint host"

# host_tb
verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal --x-initial unique --top-module host_tb \
  -Mdir "$out/host_obj" -o host_tb tb/unit/host/lint.vlt $(list flow/units/host.f) \
  tb/unit/host/host_tb.sv > "$out/host_build.log" 2>&1 || { tail -20 "$out/host_build.log"; exit 1; }

# reset_tb
verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal --x-initial unique --top-module reset_tb \
  -Mdir "$out/reset_obj" -o reset_tb tb/unit/host/lint.vlt rtl/pkg/jcr_pkg.sv \
  rtl/common/reset_sync.sv rtl/common/sync_bits.sv rtl/top/reset_ctrl.sv \
  tb/unit/host/reset_tb.sv > "$out/reset_build.log" 2>&1 || { tail -20 "$out/reset_build.log"; exit 1; }

# Registers without a reset start from random values, a different set for
# each seed, so a register that has lost a reset it needs shows up. The seeds
# run side by side, and their logs are read in order once all have ended.
seeds=${UNIT_SEEDS:-1 2 3 6 9}
for seed in $seeds; do
  options="+verilator+rand+reset+2 +verilator+seed+$seed"
  { "$out/host_obj/host_tb" $options > "$out/host_run_$seed.log" 2>&1 || true
    "$out/reset_obj/reset_tb" $options > "$out/reset_run_$seed.log" 2>&1 || true; } &
done
wait

failed=0
for seed in $seeds; do
  echo "== power-up seed $seed"
  grep -E "PASS|FAIL" "$out/host_run_$seed.log" | head -20 || true
  grep -E "PASS|FAIL" "$out/reset_run_$seed.log" | head -20 || true
  grep -q "^PASS host_tb" "$out/host_run_$seed.log" || failed=1
  grep -q "^PASS reset_tb" "$out/reset_run_$seed.log" || failed=1
done
exit $failed
