#!/usr/bin/env bash
# Smoke scenario on the synthesized netlist: netlist_sim.sh OUTDIR
# Exits 1 when the run fails its checks, 3 when it cannot be made.
set -uo pipefail
if [ $# -ne 1 ]; then
  echo "usage: flow/netlist_sim.sh OUTDIR" >&2
  exit 2
fi
out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${NETLIST:-$root/build/synth/jcr_top.json}
mkdir -p "$out"

not_run() {
  echo "netlist_sim: not run: $1"
  exit 3
}

for tool in yosys yosys-config verilator python3; do
  command -v "$tool" > /dev/null || not_run "$tool is not installed"
done
[ -f "$netlist" ] || not_run "$netlist is missing, run make synth first"

# The yosys cell models are read where they are installed.
cells=$(yosys-config --datdir)/ecp5
models="$cells/common_sim.vh $cells/ccu2c_sim.vh $root/tb/gate/ecp5_models.v"

# netlist as Verilog, with the pads on the model of ecp5_models.v
if ! yosys -q -l "$out/write.log" -p "read_json $netlist; delete t:\$scopeinfo; write_verilog -noattr $out/jcr_top_netlist.v" \
    > /dev/null 2>&1; then
  tail -5 "$out/write.log"
  not_run "yosys could not write the netlist"
fi
sed -i 's/^  TRELLIS_IO #(/  TRELLIS_IO_SIM #(/' "$out/jcr_top_netlist.v"

# The testbench watches internal nets through tb_probes.svh. The netlist build
# sets GATE_NETLIST, which swaps in probes that survive synthesis, and gets its
# own copy of the header with their flattened names.
python3 "$root/tb/gate/gate_probes.py" "$netlist" "$root/tb/top/tb_probes.svh" "$out/probes" \
  || not_run "the probe points could not be mapped onto the netlist"

# The testbench takes its types from jcr_pkg, which holds no logic of the design.
sources="$root/rtl/pkg/jcr_pkg.sv $models $out/jcr_top_netlist.v $root/tb/models/sdram_model.sv"
sources="$sources $root/tb/models/rgmii_phy.sv"
sources="$sources $root/tb/models/usb_bridge.sv $root/tb/top/tb_top.sv"
# The C++ is compiled without optimization. At -Os one compile unit of the
# flattened netlist takes about 45 minutes, at -O0 the whole build about 12
# and the smoke run about 7.
echo "netlist_sim: building into $out/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" +define+GATE_NETLIST --top-module tb_top \
    -I"$out/probes" -I"$root/tb/top" -I"$cells" -Mdir "$out/obj" -o tb_top $sources > "$out/build.log" 2>&1; then
  grep -E "%Error" "$out/build.log" | head -20
  not_run "build failed, see $out/build.log"
fi

# smoke scenario, with the model and the comparison as tb/top/run.sh makes them
folder=$out/smoke
rm -rf "$folder"
mkdir -p "$folder"
python3 "$root/tools/scenario_prepare.py" "$root/tests/cases/top/smoke.toml" "$folder" > "$folder/prepare.log" 2>&1 \
  || { cat "$folder/prepare.log"; not_run "the smoke scenario could not be prepared"; }
timeout 14400 "$out/obj/tb_top" +scenario="$folder" > "$folder/sim.log" 2>&1
status=$?
grep -E "ERROR|tb: " "$folder/sim.log" | head -40
if [ $status -ne 0 ] || ! grep -q "^tb: simulation passed" "$folder/sim.log"; then
  echo "netlist_sim: FAILED, the smoke simulation did not pass (status $status)"
  exit 1
fi

python3 "$root/tools/scenario_check.py" model-input "$folder" \
  || { echo "netlist_sim: FAILED, no model input from the run"; exit 1; }
PYTHONPATH=$root/model python3 -m jcrmodel "$folder/model" -o "$folder/departures.jsonl" \
  --summary "$folder/model_summary.json" > "$folder/model.log" 2>&1 \
  || { cat "$folder/model.log"; not_run "the model did not run"; }
python3 "$root/tools/scenario_check.py" cut "$folder" || { echo "netlist_sim: FAILED, departures not cut"; exit 1; }
PYTHONPATH=$root/model python3 -m jcrmodel.compare "$folder/compared_departures.jsonl" \
  "$folder/compared_observed.jsonl" --groups "$folder/model/streams.json" | tee "$folder/compare.log"
failed=${PIPESTATUS[0]}
python3 "$root/tools/scenario_check.py" counters "$folder" || failed=1
if [ $failed -ne 0 ]; then
  echo "netlist_sim: FAILED, smoke differs from the model on the netlist"
  exit 1
fi
echo "netlist_sim: smoke passed on the netlist"
