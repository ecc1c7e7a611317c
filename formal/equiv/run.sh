#!/usr/bin/env bash
# Bounded equivalence of a planner module against its form at an earlier commit:
# run.sh MODULE COMMIT DEPTH OUTDIR
set -euo pipefail
module=$1; commit=$2; depth=$3; out=$4
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$out"

source=$(grep -l "^module $module\b" "$root"/rtl/*/*.sv)
git -C "$root" show "$commit:${source#$root/}" | sed "s/^module $module\b/module ${module}_before/" > "$out/${module}_before.sv"
common=$(sed -e 's/#.*//' -e '/^\s*$/d' -e "s|^|$root/|" "$root/flow/units/planner.f" | grep -v "^$source\$" | tr '\n' ' ')

# Both forms start from all-zero registers and get the same inputs in every
# cycle. The miter's trigger is asserted in any cycle where an output differs.
status=0
yosys -q -l "$out/equiv.log" -p "
  read_slang -D SYNTHESIS $common $source $out/${module}_before.sv --top $module --top ${module}_before
  proc
  memory
  opt_clean
  async2sync
  miter -equiv -flatten -make_outputs -ignore_gold_x ${module}_before $module miter
  hierarchy -top miter
  sat -verify -prove trigger 0 -seq $depth -set-init-zero -timeout 1500 miter
" > /dev/null 2>&1 || status=$?
grep -E "SAT proof finished|ERROR" "$out/equiv.log" | tail -2
grep -q "no model found: SUCCESS" "$out/equiv.log" && exit $status
exit 1
