#!/usr/bin/env bash
# Release runs outside CI: full.sh OUTDIR
set -uo pipefail
if [ $# -ne 1 ]; then
  echo "usage: flow/full.sh OUTDIR" >&2
  exit 2
fi
out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failed=0

# Runs one step with its output in OUTDIR/NAME.log and adds a line to the summary.
step() {
  local name=$1
  shift
  local start result
  start=$(date +%s)
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    result=pass
  else
    result=FAIL
    failed=1
  fi
  tail -5 "$out/$name.log"
  printf '%-28s %-5s %6d s  %s\n' "$name" "$result" $(( $(date +%s) - start )) "$out/$name.log" >> "$summary"
}

missing() {
  echo "$1"
  return 1
}

step synth make -C "$root" synth
netlist=$root/build/synth/jcr_top.json
committed_seed=$(cat "$root/flow/seed")
other_seeds=$(printf '%s\n' 1 2 3 4 5 | grep -vx "$committed_seed" | head -3 | tr '\n' ' ')

# Everything after synthesis runs side by side: each of four seeds placed and routed twice
# (timing-driven, and with timing-driven placement and routing turned off, which is the run that
# has routed so far), coverage, the netlist smoke run, the four-state run and the full-length rate
# runs, each rate run in a build folder of its own. A router that does not converge would run on,
# so each place-and-route run gets three hours and a time-out fails the step. That limit, reached
# so far by the timing-driven runs, sets the whole step's time; rate_quarter_second_69 takes
# about 70 minutes.
pnr_run() {
  timeout 10800 bash "$root/flow/pnr.sh" "$netlist" "$out/$1" "$2" "${3:-}"
}
runs=""
for seed in $committed_seed $other_seeds; do
  step "pnr_seed$seed" pnr_run "seed$seed" "$seed" &
  step "pnr_seed${seed}_untimed" pnr_run "seed${seed}_untimed" "$seed" --no-tmdriv &
  runs="$runs seed$seed seed${seed}_untimed"
done

step coverage bash "$root/flow/coverage.sh" "$out/coverage" &
step netlist_smoke bash "$root/flow/netlist_sim.sh" "$out/netlist" &
step fourstate bash "$root/flow/fourstate.sh" "$out/fourstate" &

for name in rate_64_4port rate_68_4port rate_69_4port rate_69_4port_one_bank rate_1024_streams_one_port \
    rate_aligned_sets rate_quarter_second_69; do
  if [ -f "$root/tests/cases/top/$name.toml" ]; then
    step "$name" env TB_TIME_LIMIT=14400 TB_OUT="$out/rates/$name" bash "$root/tb/top/run.sh" "$name" &
  else
    step "$name" missing "no scenario tests/cases/top/$name.toml"
  fi
done
wait
# The steps above ran in subshells, so their failures are read back from the summary.
grep -q " FAIL " "$summary" && failed=1

logs=""
for run in $runs; do
  logs="$logs $out/$run/pnr.log"
done
step timing python3 "$root/tools/timing_summary.py" $logs

# Crossings and bitstream come from the committed seed's timing-driven run if it routed,
# otherwise from its untimed run.
chosen=seed$committed_seed
grep -q "Routing complete" "$out/$chosen/pnr.log" 2>/dev/null || chosen=seed${committed_seed}_untimed
echo "crossings and bitstream from $chosen" >> "$summary"
step crossings python3 "$root/tools/crossings.py" "$out/$chosen/report.json" "$netlist"
step bitstream ecppack --compress "$out/$chosen/jcr_top.config" "$out/jcr_top.bit"

echo "== summary ($summary)"
cat "$summary"
exit $failed
