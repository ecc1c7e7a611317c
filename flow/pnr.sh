#!/usr/bin/env bash
# Place and route of the whole device: pnr.sh NETLIST OUTDIR SEED [NEXTPNR OPTIONS]
set -euo pipefail
netlist=$1; out=$2; seed=$3
extra=${4:-}
TIMING_WEIGHT=60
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

# The HeAP placer with a timing weight of TIMING_WEIGHT, and router1 (runs/2026-12-23-twelfth-place.md).
# On 081fc3a the static placer's final legalisation did not finish in 80 minutes; by nextpnr's
# placement estimate HeAP left the transmit clock at 79 MHz with its default weight, 103 and 107
# with 30 (seeds 1 and 2) and 110 with 60 (seed 1); router2 levelled out near 9,600 overused wires
# on these placements, while router1 routed each in 30 to 55 minutes. With this script's options
# seeds 1 and 4 of a2fc522 met every clock. ebr_plan.py fixes every block RAM before placement
# (doc/floorplan.rst).
# nextpnr squares the cell count in a 32-bit int to get HeAP's attempts per cell. At this design's
# size the product wraps and the limit falls to 10,000, which gives up on placements that are
# legal, so a timeout of 0 takes the limit off. The step's own time limit still bounds the run.
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$netlist" --lpf "$root/constr/jacinth.lpf" \
  --placer heap --placer-heap-timingweight "$TIMING_WEIGHT" --placer-heap-cell-placement-timeout 0 --pre-place "$root/flow/ebr_plan.py" $extra \
  --router router1 --seed "$seed" --threads 2 \
  --report "$out/report.json" --detailed-timing-report \
  --textcfg "$out/jcr_top.config" --write "$out/routed.json" --log "$out/pnr.log" > /dev/null 2>&1 && status=0 || status=$?
echo "$status" > "$out/status"
echo "$digest" > "$out/digest"

grep -E "Max frequency for clock|ERROR" "$out/pnr.log" | tail -20
exit $status
