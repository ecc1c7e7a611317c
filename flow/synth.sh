#!/usr/bin/env bash
# Whole-design synthesis: synth.sh OUTDIR
set -euo pipefail
out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"

cells="$(yosys-config --datdir)/ecp5/cells_bb.v $root/flow/ecp5_cells.sv"
files=$(sed -e 's/#.*//' -e '/^\s*$/d' -e "s|^|$root/|" "$root/flow/units/top.f" | tr '\n' ' ')

yosys -l "$out/synth.log" -p "
  read_slang -D SYNTHESIS -D IO_CELLS --empty-blackboxes $cells $files --top jcr_top
  synth_ecp5 -nowidelut -top jcr_top -json $out/jcr_top.json
  tee -o $out/stat.txt stat
" > /dev/null

grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL|CCU2C" "$out/stat.txt" | tail -8
