#!/usr/bin/env bash
# Unit tests of the launch planner's parts
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${TB_OUT:-$root/build/unit/planner}
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_time_copy \
  -Mdir "$out/obj" -o tb ${TB_DEFINES:-} "$root/rtl/pkg/jcr_pkg.sv" "$root/rtl/tx/tx_time_copy.sv" \
  "$root/tb/unit/planner/tb_time_copy.sv" > "$out/build.log"
"$out/obj/tb" | tee "$out/run.log" | tail -3

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_credit_link \
  -Mdir "$out/obj_credit" -o tb ${TB_DEFINES_CREDIT:-} "$root/rtl/common/region_link.sv" \
  "$root/rtl/common/credit_count.sv" "$root/tb/unit/planner/tb_credit_link.sv" > "$out/build_credit.log"
"$out/obj_credit/tb" | tee "$out/run_credit.log" | grep "^tb_credit_link\|ERROR" | head -6

grep -q "^tb_time_copy: 1 passed, 0 failed" "$out/run.log"
grep -q "^tb_credit_link: 1 passed, 0 failed" "$out/run_credit.log"
