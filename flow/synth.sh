#!/usr/bin/env bash
# Whole-design synthesis: synth.sh OUTDIR
set -euo pipefail
out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/flow/ff_mapping.sh"
mkdir -p "$out"

cells="$(yosys-config --datdir)/ecp5/cells_bb.v $root/flow/ecp5_cells.sv"
files=$(sed -e 's/#.*//' -e '/^\s*$/d' -e "s|^|$root/|" "$root/flow/units/top.f" | tr '\n' ' ')

# Reuse the netlist while the sources, this script and the tool are unchanged. File dates are no
# guide because a fresh checkout dates every file now.
digest=$( (yosys -V; cat "$0" "$root/flow/ff_mapping.sh" $files "$root/flow/ecp5_cells.sv" "$root/flow/compare_swap.v" "$root/flow/lutram_ties.v") | sha256sum | cut -d' ' -f1)
if [ -f "$out/jcr_top.json" ] && [ "$(cat "$out/digest" 2>/dev/null)" = "$digest" ]; then
  echo "synth: netlist is up to date ($out/jcr_top.json)"
  grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL|CCU2C" "$out/stat.txt" | tail -8
  exit 0
fi
rm -f "$out/digest"

# compare_swap.v turns every > and <= into < and >= before mapping, to save their equality trees,
# and lutram_ties.v drives tied LUT RAM address bits from used ones, off the chip-wide constant net
yosys -l "$out/synth.log" -p "
  read_slang -D SYNTHESIS -D IO_CELLS -D EBR_CELLS --empty-blackboxes $cells $files --top jcr_top
  proc
  tee -o $out/kept.txt select -count a:keep %ci1 t:\$*dff* %i
  $(keep_steps)
  techmap -map $root/flow/compare_swap.v
  $(synth_steps jcr_top)
  techmap -map $root/flow/lutram_ties.v
  opt_clean
  write_json $out/jcr_top.json
  tee -o $out/stat.txt stat
" > /dev/null
echo "$digest" > "$out/digest"

grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL|CCU2C" "$out/stat.txt" | tail -8
