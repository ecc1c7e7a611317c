#!/usr/bin/env bash
# Out-of-context timing of one unit: ooc.sh TOP FILELIST MHZ OUTDIR [SEED] [CLOCKS.py]
set -euo pipefail
top=$1; filelist=$2; mhz=$3; out=$4; seed=${5:-1}
clocks=${6:+--pre-pack $6}
root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/flow/ff_mapping.sh"
mkdir -p "$out"

cells="$(yosys-config --datdir)/ecp5/cells_bb.v $root/flow/ecp5_cells.sv"
files=$(sed -e 's/#.*//' -e '/^\s*$/d' -e "s|^|$root/|" "$filelist" | tr '\n' ' ')
yosys -q -l "$out/synth.log" -p "read_slang -D SYNTHESIS -D EBR_CELLS --empty-blackboxes $cells $files --top $top; proc; $(keep_steps) techmap -map $root/flow/compare_swap.v; $(synth_steps $top); techmap -map $root/flow/lutram_ties.v; opt_clean; write_json $out/$top.json; stat" >/dev/null

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --json "$out/$top.json" --freq "$mhz" --placer static --seed "$seed" $clocks \
  --report "$out/report.json" --log "$out/pnr.log" >/dev/null 2>&1 && status=0 || status=$?

grep -E "Max frequency for clock|ERROR" "$out/pnr.log" | tail -12
exit $status
