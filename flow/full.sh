#!/usr/bin/env bash
# Release runs outside CI: place and route on four seeds, timing and crossing checks, bitstream
set -uo pipefail
out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
netlist=$root/build/synth/jcr_top.json
committed_seed=$(cat "$root/flow/seed")

# four seeds side by side
for seed in $committed_seed 2 3 4; do
  bash "$root/flow/pnr.sh" "$netlist" "$out/seed$seed" "$seed" > "$out/seed$seed.summary" 2>&1 &
done
wait

python3 "$root/tools/timing_summary.py" "$out"/seed*/pnr.log | tee "$out/timing.txt"
python3 "$root/tools/crossings.py" "$out/seed$committed_seed/report.json" | tee "$out/crossings.txt"
ecppack --compress "$out/seed$committed_seed/jcr_top.config" "$out/jcr_top.bit"
