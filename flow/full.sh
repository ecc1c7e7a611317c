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
record=$out/steps.tsv
: > "$record"
steps=()

# Every step leaves its output in OUTDIR/NAME.log and one line in steps.tsv with its exit
# status, its time and a note. tools/release_summary.py reads them back for the summary.
step() {
  local name=$1
  shift
  local start status
  start=$(date +%s)
  echo "== $name started"
  "$@" > "$out/$name.log" 2>&1
  status=$?
  printf '%s\t%s\t%s\t%s\n' "$name" "$status" "$(( $(date +%s) - start ))" "${note:-}" >> "$record"
  echo "== $name ended with status $status"
  return $status
}

skip() {
  printf '%s\tnot run\t0\t%s\n' "$1" "$2" >> "$record"
  echo "== $1 not run: $2"
}

# A failed synthesis can leave an older netlist behind, which must not be used.
steps+=(synth)
netlist=""
step synth bash "$root/flow/synth.sh" "$root/build/synth" && netlist=$root/build/synth/jcr_top.json

# Everything below runs side by side: each of four seeds placed and routed timing-driven with the
# committed flow, coverage, the netlist smoke run, the four-state run, and the RTL smoke run
# followed by the full-length rate runs on its testbench. An untimed route is a diagnostic, never a
# closure figure, so none is run here. A router that does not converge would run on, so each
# place-and-route run gets four hours and a time-out fails the step. Beside the other steps on
# c71d661 the HeAP placer alone took 1.0 to 2.2 hours, seeds 1 and 4 finished in 2.6 and 2.7
# hours, and seeds 2 and 3 were still routing at the three hours allowed then.
# rate_quarter_second_69 took 3 to 3.6 hours with the -Os testbench on earlier commits and
# reached four beside the place-and-route runs on c71d661. The trained -O3 build simulates it
# about 1.8 times as fast (2.4 hours in all on 9b85775 on a loaded machine), so the rate runs
# get the same four hours as place and route.
steps+=(smoke)
committed_seed=$(cat "$root/flow/seed")
other_seeds=$(printf '%s\n' 1 2 3 4 5 | grep -vx "$committed_seed" | head -3 | tr '\n' ' ')
runs=()
for seed in $committed_seed $other_seeds; do
  run="seed$seed"
  steps+=("pnr_$run")
  runs+=("$run")
  if [ -z "$netlist" ]; then
    skip "pnr_$run" "no netlist, synthesis failed"
  elif ! command -v nextpnr-ecp5 > /dev/null; then
    skip "pnr_$run" "nextpnr-ecp5 is not installed"
  else
    step "pnr_$run" timeout 14400 bash "$root/flow/pnr.sh" "$netlist" "$out/$run" "$seed" &
  fi
done

steps+=(coverage netlist_smoke fourstate)
step coverage bash "$root/flow/coverage.sh" "$out/coverage" &
if [ -n "$netlist" ]; then
  step netlist_smoke env NETLIST="$netlist" bash "$root/flow/netlist_sim.sh" "$out/netlist" &
else
  skip netlist_smoke "no netlist, synthesis failed"
fi
step fourstate bash "$root/flow/fourstate.sh" "$out/fourstate" &

# The named rate runs must exist, and any other rate_* scenario is run as well.
rates="rate_64_4port rate_68_4port rate_69_4port rate_69_4port_one_bank rate_1024_streams_one_port"
rates="$rates rate_aligned_sets rate_quarter_second_69"
for file in "$root"/tests/cases/top/rate_*.toml; do
  name=$(basename "$file" .toml)
  [[ " $rates " == *" $name "* ]] || rates="$rates $name"
done
steps+=($rates)

# RTL testbench, built once with a profile from one run of rate_64_4port, checked on smoke and
# shared by the rate runs
(
  step smoke env TB_OUT="$out/tb" TB_TRAIN=rate_64_4port bash "$root/tb/top/run.sh" smoke
  simulator=$out/tb/obj/tb_top
  for name in $rates; do
    if [ ! -f "$root/tests/cases/top/$name.toml" ]; then
      skip "$name" "no scenario tests/cases/top/$name.toml"
    elif [ ! -x "$simulator" ] || [ ! -f "$out/tb/obj/digest" ]; then
      skip "$name" "no testbench, the smoke step did not build it"
    else
      step "$name" env TB_TIME_LIMIT=14400 TB_PROGRESS_NS=10000000 TB_OUT="$out/rates" TB_SIM="$simulator" \
        bash "$root/tb/top/run.sh" "$name" &
    fi
  done
  wait
) &
wait

# The timing summary takes the committed seed's timing-driven run first.
steps+=(timing crossings bitstream)
logs=()
for run in "${runs[@]}"; do
  [ -f "$out/$run/pnr.log" ] && logs+=("$out/$run/pnr.log")
done
if [ -f "$out/seed$committed_seed/pnr.log" ]; then
  step timing python3 "$root/tools/timing_summary.py" "${logs[@]}"
else
  skip timing "no log of the committed seed's timing-driven run"
fi

# Crossings and bitstream come from the committed seed's timing-driven run, if it routed.
chosen=""
run="seed$committed_seed"
if grep -q "Routing complete" "$out/$run/pnr.log" 2>/dev/null \
    && [ -f "$out/$run/report.json" ] && [ -f "$out/$run/jcr_top.config" ]; then
  chosen=$run
fi
rm -f "$out/jcr_top.bit"
if [ -n "$chosen" ]; then
  note="from $chosen" step crossings python3 "$root/tools/crossings.py" "$out/$chosen/report.json" "$netlist"
  if command -v ecppack > /dev/null; then
    note="from $chosen" step bitstream ecppack --compress "$out/$chosen/jcr_top.config" "$out/jcr_top.bit"
  else
    skip bitstream "ecppack is not installed"
  fi
else
  skip crossings "no routed run of seed $committed_seed"
  skip bitstream "no routed run of seed $committed_seed"
fi

python3 "$root/tools/release_summary.py" "$out" --synth "$root/build/synth" "${steps[@]}" > "$out/summary.md"
status=$?
cat "$out/summary.md"
echo "summary written to $out/summary.md"
exit $status
