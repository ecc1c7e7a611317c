#!/usr/bin/env bash
# Line coverage of rtl/ over the top-level scenarios: coverage.sh OUTDIR [SCENARIO...]
# Exits 1 when the target is missed or a scenario fails, 3 when the coverage cannot be measured.
set -uo pipefail
if [ $# -lt 1 ]; then
  echo "usage: flow/coverage.sh OUTDIR [SCENARIO...]" >&2
  exit 2
fi
out=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/top
mkdir -p "$out"

not_run() {
  echo "coverage: not run: $1"
  exit 3
}

for tool in verilator verilator_coverage python3; do
  command -v "$tool" > /dev/null || not_run "$tool is not installed"
done

# build with line coverage, same sources and flags as tb/top/run.sh (JOBS sets the build jobs, 2 by default)
sources=$(sed -e 's/#.*//' -e '/^\s*$/d' -e "s|^|$root/|" "$root/flow/units/top.f" | tr '\n' ' ')
sources="$sources $root/tb/models/sdram_model.sv $root/tb/models/rgmii_phy.sv"
sources="$sources $root/tb/models/usb_bridge.sv $root/tb/top/tb_top.sv"
echo "coverage: building into $out/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -j "${JOBS:-2}" --coverage-line \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tb_top -I"$root/tb/top" \
    -Mdir "$out/obj" -o tb_top $sources > "$out/build.log" 2>&1; then
  grep -E "%Error" "$out/build.log" | head -20
  not_run "build failed, see $out/build.log"
fi

names=("$@")
if [ ${#names[@]} -eq 0 ]; then
  # The full-length rate runs take hours each and run by name in flow/full.sh
  for file in "$cases"/*.toml; do
    name=$(basename "$file" .toml)
    case $name in rate_*) continue ;; esac
    names+=("$name")
  done
fi
[ ${#names[@]} -gt 0 ] || not_run "no scenario in $cases"

# Each scenario writes its own data, so a crash leaves the others usable. A listed miss
# still counts, because its simulation reaches its end and only its comparison fails.
failed=0
rm -f "$out"/*/coverage.dat
for name in "${names[@]}"; do
  # A case that sets parameters of tb_top needs a build of its own, which this one is not
  if [ -n "$(python3 "$root/tools/scenario_prepare.py" --build-options "$cases/$name.toml")" ]; then
    echo "coverage: $name: sets build parameters, not run in the coverage build"
    continue
  fi
  folder=$out/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! python3 "$root/tools/scenario_prepare.py" "$cases/$name.toml" "$folder" > "$folder/prepare.log" 2>&1; then
    echo "coverage: $name: scenario preparation failed, see $folder/prepare.log"
    failed=1
    continue
  fi
  start=$(date +%s)
  timeout "${TB_TIME_LIMIT:-1800}" "$out/obj/tb_top" +scenario="$folder" \
    +verilator+coverage+file+"$folder/coverage.dat" > "$folder/sim.log" 2>&1
  status=$?
  if [ ! -s "$folder/coverage.dat" ]; then
    echo "coverage: $name: no coverage data (status $status), see $folder/sim.log"
    failed=1
  elif [ $status -ne 0 ] || ! grep -q "^tb: simulation passed" "$folder/sim.log"; then
    echo "coverage: $name: simulation failed (status $status), see $folder/sim.log"
    failed=1
  else
    echo "coverage: $name simulated in $(( $(date +%s) - start )) s"
  fi
done

data=$(ls "$out"/*/coverage.dat 2>/dev/null)
[ -n "$data" ] || not_run "no scenario wrote coverage data"
verilator_coverage --write "$out/merged.dat" $data > "$out/merge.log" 2>&1 \
  || { cat "$out/merge.log"; not_run "verilator_coverage could not merge the data"; }

# Sources with their counts, missed lines marked with %000000
rm -rf "$out/annotated"
verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/merged.dat" > "$out/annotate.log" 2>&1 \
  || { cat "$out/annotate.log"; not_run "verilator_coverage could not annotate the sources"; }

python3 "$root/tools/coverage.py" "$out/merged.dat" > "$out/coverage.txt"
result=$?
cat "$out/coverage.txt"
case $result in
  0 | 1) ;;
  *) not_run "tools/coverage.py could not read $out/merged.dat" ;;
esac
[ $failed -eq 0 ] || echo "coverage: scenarios failed, so the figure is over part of them"
[ $failed -eq 0 ] && [ $result -eq 0 ]
