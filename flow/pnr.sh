#!/usr/bin/env bash
# Place and route of the whole device: pnr.sh NETLIST OUTDIR SEED
set -euo pipefail
netlist=$1; out=$2; seed=$3
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$netlist" --lpf "$root/constr/jacinth.lpf" \
  --placer static --seed "$seed" \
  --report "$out/report.json" --detailed-timing-report \
  --textcfg "$out/jcr_top.config" --log "$out/pnr.log" > /dev/null 2>&1 && status=0 || status=$?

grep -E "Max frequency for clock|ERROR" "$out/pnr.log" | tail -20
exit $status
