#!/usr/bin/env bash
# Top-level testbench: run.sh SCENARIO... | all | selftest
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${TB_OUT:-$root/build/tb}
cases=$root/tests/cases/top
mkdir -p "$out"

if [ $# -eq 0 ]; then
  echo "usage: tb/top/run.sh SCENARIO... | all | selftest" >&2
  exit 2
fi

# Build once, again only when a source, the flags or the training case change.
# The arguments are the build folder and any parameter options.
#
# Verilator's -O3 and C++ at -O2 in place of the default -Os halve the time of a
# long run. TB_TRAIN=SCENARIO adds a profile-guided second compile, trained on
# one run of that scenario, which takes a few minutes and pays off only on the
# full-length runs.
build() {
  local obj=$1
  shift
  local filelist=$root/flow/units/top.f
  if [ ! -f "$filelist" ]; then
    echo "tb: $filelist is missing, the design cannot be built" >&2
    return 1
  fi
  local sources
  sources=$(sed -e 's/#.*//' -e '/^\s*$/d' -e "s|^|$root/|" "$filelist" | tr '\n' ' ')
  sources="$sources $root/tb/models/sdram_model.sv $root/tb/models/rgmii_phy.sv"
  sources="$sources $root/tb/models/usb_bridge.sv $root/tb/top/tb_top.sv"
  local flags="--binary --timing --timescale 1ns/1ps -O3 -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD"
  flags="$flags --top-module tb_top -I$root/tb/top $*"
  local train=${TB_TRAIN:-}
  local digest
  digest=$( (echo "$flags"; echo "train $train"; cat $sources "$root/tb/top/tb_probes.svh") | sha256sum | cut -d' ' -f1)
  if [ -x "$obj/tb_top" ] && [ "$(cat "$obj/digest" 2>/dev/null)" = "$digest" ]; then
    return 0
  fi
  echo "tb: building into $obj"
  mkdir -p "$obj"
  rm -f "$obj/digest" "$obj"/*.gcda
  local compile="-O2"
  [ -n "$train" ] && compile="-O2 -fprofile-generate -fprofile-update=single"
  # Verilator hands each -MAKEFLAGS to make through a shell, so the inner quotes stay.
  if ! verilator $flags -MAKEFLAGS "OPT_FAST='$compile'" -MAKEFLAGS "OPT_GLOBAL=-O2" \
      -MAKEFLAGS "USER_LDFLAGS=${train:+-fprofile-generate}" -Mdir "$obj" -o tb_top $sources > "$obj.log" 2>&1; then
    grep -E "%Error" "$obj.log" | head -20
    echo "tb: build failed, see $obj.log" >&2
    return 1
  fi
  if [ -n "$train" ]; then
    train_profile "$obj" "$train" || return 1
  fi
  echo "$digest" > "$obj/digest"
}

# The instrumented build runs the training scenario once, and the fast classes
# are compiled again from its profile. The training run is not checked.
train_profile() {
  local obj=$1 name=$2
  local folder=$obj.train/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  echo "tb: training the build on $name"
  if ! python3 "$root/tools/scenario_prepare.py" "$cases/$name.toml" "$folder" > "$folder/prepare.log" 2>&1; then
    cat "$folder/prepare.log"
    echo "tb: training scenario $name could not be prepared" >&2
    return 1
  fi
  if ! timeout "${TB_TIME_LIMIT:-1800}" "$obj/tb_top" +scenario="$folder" +sdram_out_ns=4.0 \
      > "$folder/sim.log" 2>&1; then
    echo "tb: training run of $name did not end, see $folder/sim.log" >&2
    return 1
  fi
  rm -f "$obj"/*.o "$obj"/*.a "$obj/tb_top"
  if ! make -C "$obj" -f Vtb_top.mk -j 2 OPT_FAST="-O2 -fprofile-use -fprofile-correction -Wno-missing-profile" \
      OPT_GLOBAL=-O2 tb_top >> "$obj.log" 2>&1; then
    echo "tb: profiled compile failed, see $obj.log" >&2
    return 1
  fi
}

# A case that sets parameters of tb_top in its build table runs on a build of
# its own, in a folder named after the options, whatever TB_SIM says.
case_simulator() {
  local options
  options=$(python3 "$root/tools/scenario_prepare.py" --build-options "$1") || return 1
  if [ -z "$options" ]; then
    echo "$simulator"
    return 0
  fi
  local obj=$out/obj$(echo "$options" | tr -d "'\n" | tr '=' '-')
  build "$obj" $options >&2 || return 1
  echo "$obj/tb_top"
}

# One scenario: prepare, simulate, model, compare.
run_case() {
  local name=$1
  local folder=$out/$name
  local case_file=$cases/$name.toml
  if [ ! -f "$case_file" ]; then
    echo "tb: $name: no such scenario ($case_file)"
    return 1
  fi
  rm -rf "$folder"
  mkdir -p "$folder"
  local mark=$SECONDS times=""

  python3 "$root/tools/scenario_prepare.py" "$case_file" "$folder" > "$folder/prepare.log" 2>&1 \
    || { cat "$folder/prepare.log"; return 1; }
  local case_sim
  case_sim=$(case_simulator "$case_file") || return 1

  # Clock-to-pin delay of the SDRAM output registers, the value sdram_ctrl assumes
  local sdram_out=${TB_SDRAM_OUT_NS:-4.0}
  local limit=${TB_TIME_LIMIT:-1800}
  local progress=${TB_PROGRESS_NS:-0}
  times="prepare $((SECONDS - mark)) s"
  mark=$SECONDS
  timeout "$limit" "$case_sim" +scenario="$folder" +sdram_out_ns="$sdram_out" +progress_ns="$progress" \
    > "$folder/sim.log" 2>&1
  local status=$?
  times="$times, simulation $((SECONDS - mark)) s"
  mark=$SECONDS
  grep -E "ERROR|tb: |initialised" "$folder/sim.log" | head -40
  if [ $status -ne 0 ]; then
    echo "tb: $name: simulation exited with status $status"
    return 1
  fi
  # A run that logged errors but reached its end is still compared, so that a
  # listed miss can be told from a run whose comparison never happened.
  local failed=0
  grep -q "^tb: simulation \(passed\|failed\)" "$folder/sim.log" || return 1
  grep -q "^tb: simulation passed" "$folder/sim.log" || failed=1

  python3 "$root/tools/scenario_check.py" model-input "$folder" || return 1
  PYTHONPATH=$root/model python3 -m jcrmodel "$folder/model" -o "$folder/departures.jsonl" \
    --summary "$folder/model_summary.json" > "$folder/model.log" 2>&1 || { cat "$folder/model.log"; return 1; }
  times="$times, model $((SECONDS - mark)) s"
  mark=$SECONDS

  if [ "${TB_CORRUPT:-0}" = 1 ]; then
    python3 "$root/tools/scenario_check.py" corrupt "$folder" || return 1
  fi
  python3 "$root/tools/scenario_check.py" cut "$folder" || return 1
  python3 "$root/tools/scenario_check.py" order "$folder"
  case $? in
    0) ;;
    2) PYTHONPATH=$root/model python3 -m jcrmodel.compare "$folder/compared_departures.jsonl" \
         "$folder/compared_observed.jsonl" --groups "$folder/model/streams.json" 2>&1 | tee "$folder/compare.log"
       [ "${PIPESTATUS[0]}" -eq 0 ] || failed=1 ;;
    *) failed=1 ;;
  esac
  python3 "$root/tools/scenario_check.py" counters "$folder" || failed=1
  python3 "$root/tools/scenario_check.py" rates "$folder" || failed=1
  python3 "$root/tools/scenario_check.py" receive "$folder" || failed=1
  python3 "$root/tools/scenario_check.py" launches "$folder" || failed=1
  echo "tb: $name: $times, checks $((SECONDS - mark)) s"
  echo "tb: $name: every check ran"
  return $failed
}

# Models on their own: the SDRAM model clean and with each planted fault, and
# two PHY models in loopback
selftest() {
  local folder=$out/selftest
  mkdir -p "$folder"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module sdram_model_test \
    -Mdir "$folder/sdram" -o sim "$root/tb/models/sdram_model.sv" "$root/tb/models/sdram_model_test.sv" \
    > "$folder/build_sdram.log" 2>&1 || { tail -20 "$folder/build_sdram.log"; return 1; }
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module rgmii_phy_test \
    -Mdir "$folder/phy" -o sim "$root/tb/models/rgmii_phy.sv" "$root/tb/models/rgmii_phy_test.sv" \
    > "$folder/build_phy.log" 2>&1 || { tail -20 "$folder/build_phy.log"; return 1; }

  local failed=0
  "$folder/sdram/sim" +plant=none +sdram_out_ns=0 > "$folder/none.log" 2>&1 \
    || { echo "selftest: clean SDRAM run failed"; failed=1; }
  local plant expected
  for plant in trcd:"after ACTIVE" twr:"after write data" trp:"after PRECHARGE" refresh:"refresh overdue" \
               command:"no open row" setup:"tIS"; do
    expected=${plant#*:}
    plant=${plant%%:*}
    if "$folder/sdram/sim" +plant=$plant +sdram_out_ns=0 > "$folder/$plant.log" 2>&1; then
      echo "selftest: planted $plant was not caught"
      failed=1
    elif ! grep -q "ERROR.*$expected" "$folder/$plant.log"; then
      echo "selftest: planted $plant failed for another reason: $(grep -m1 -E 'ERROR|Fatal' "$folder/$plant.log")"
      failed=1
    else
      echo "selftest: planted $plant caught: $(grep -m1 ERROR "$folder/$plant.log")"
    fi
  done
  "$folder/phy/sim" > "$folder/phy.log" 2>&1
  grep -q "rgmii_phy_test: 1 passed, 0 failed" "$folder/phy.log" || { echo "selftest: PHY loopback failed"; failed=1; }
  return $failed
}

if [ "$1" = selftest ]; then
  if selftest; then echo "tb: 1 passed, 0 failed"; exit 0; fi
  echo "tb: 0 passed, 1 failed"
  exit 1
fi

# The full-length rate_* runs take from minutes to hours, so they run by name only.
names=("$@")
if [ "$1" = all ]; then
  names=(smoke)
  for file in "$cases"/*.toml; do
    name=$(basename "$file" .toml)
    case $name in
      smoke | rate_*) ;;
      *) names+=("$name") ;;
    esac
  done
fi

# TB_SIM runs a simulator built elsewhere, such as one with a planted fault.
passed=0
failed=0
simulator=${TB_SIM:-$out/obj/tb_top}
if [ -z "${TB_SIM:-}" ] && ! build "$out/obj"; then
  echo "tb: 0 passed, ${#names[@]} failed"
  exit 1
fi
for name in "${names[@]}"; do
  start=$(date +%s)
  if run_case "$name"; then result=passed; passed=$((passed + 1)); else result=FAILED; failed=$((failed + 1)); fi
  echo "tb: $name $result in $(( $(date +%s) - start )) s"
done
echo "tb: $passed passed, $failed failed"
[ $failed -eq 0 ]
