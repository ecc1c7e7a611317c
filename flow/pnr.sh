#!/usr/bin/env bash
# Place and route of the whole device: pnr.sh NETLIST OUTDIR SEED [NEXTPNR OPTIONS]
set -euo pipefail
netlist=$1; out=$2; seed=$3
extra=${4:-}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"

# A run is repeated only when the netlist, the constraints, this script, the tool or the seed
# changes. Its exit status is kept with it, so a failed run is reported again, never passed.
digest=$( (nextpnr-ecp5 --version 2>&1; echo "seed $seed $extra"; cat "$0" "$netlist" "$root/constr/jacinth.lpf" "$root/flow/ebr_plan.py") \
  | sha256sum | cut -d' ' -f1)
if [ -f "$out/status" ] && [ "$(cat "$out/digest" 2>/dev/null)" = "$digest" ]; then
  echo "pnr: seed $seed is up to date ($out)"
  grep -E "Max frequency for clock|ERROR" "$out/pnr.log" | tail -20
  exit "$(cat "$out/status")"
fi
rm -f "$out/digest" "$out/status"

# router2 because router1 left about 180,000 wires overused after 1,000 s at this fill, and
# its alternative weights because the default ones lose ground after the ninth iteration.
# Its congestion maps of every iteration go to heat/ for tools/congestion.py. ebr_plan.py fixes
# every block RAM before placement (doc/floorplan.rst).
mkdir -p "$out/heat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$netlist" --lpf "$root/constr/jacinth.lpf" \
  --placer static --pre-place "$root/flow/ebr_plan.py" $extra \
  --router router2 --router2-alt-weights --seed "$seed" --threads 2 \
  --router2-heatmap "$out/heat/route" \
  --report "$out/report.json" --detailed-timing-report \
  --textcfg "$out/jcr_top.config" --write "$out/routed.json" --log "$out/pnr.log" > /dev/null 2>&1 && status=0 || status=$?
echo "$status" > "$out/status"
echo "$digest" > "$out/digest"

grep -E "Max frequency for clock|ERROR" "$out/pnr.log" | tail -20
exit $status
