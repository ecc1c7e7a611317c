#!/usr/bin/env bash
# Cell counts of the units a change touches: unit_size.sh OUTDIR
# Each unit is synthesized alone exactly as flow/ooc.sh does, and its yosys stat is kept.
set -euo pipefail
out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/flow/ff_mapping.sh"
mkdir -p "$out"

cells="$(yosys-config --datdir)/ecp5/cells_bb.v $root/flow/ecp5_cells.sv"
units="tx_top:tx sched_top:sched slip_loop:slip rx_port:rx"

for unit in $units; do
  top=${unit%%:*}
  files=$(sed -e 's/#.*//' -e '/^\s*$/d' -e "s|^|$root/|" "$root/flow/units/${unit##*:}.f" | tr '\n' ' ')
  yosys -q -l "$out/$top.log" -p "read_slang -D SYNTHESIS -D EBR_CELLS --empty-blackboxes $cells $files --top $top; proc; $(keep_steps) techmap -map $root/flow/compare_swap.v; $(synth_steps $top); techmap -map $root/flow/lutram_ties.v; opt_clean; tee -o $out/$top.stat stat" > /dev/null &
done
wait
