#!/usr/bin/env bash
# Four-state run of jcr_top through power-up, reset and idle in Icarus: fourstate.sh OUTDIR
# Exits 1 when a pin is unknown after its reset, 3 when the run cannot be made.
set -uo pipefail
if [ $# -ne 1 ]; then
  echo "usage: flow/fourstate.sh OUTDIR" >&2
  exit 2
fi
out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"

not_run() {
  echo "fourstate: not run: $1"
  exit 3
}

for tool in iverilog vvp yosys yosys-config; do
  command -v "$tool" > /dev/null || not_run "$tool is not installed"
done
files=$(sed -e 's/#.*//' -e '/^\s*$/d' -e "s|^|$root/|" "$root/flow/units/top.f" | tr '\n' ' ')
bench="$root/tb/gate/fourstate_tb.sv $root/tb/gate/ecp5_models.v"
cells=$(yosys-config --datdir)/ecp5

# The source goes straight to Icarus when it can read it.
rm -f "$out/fourstate.vvp" "$out/fourstate.log"
if iverilog -g2012 -I"$cells" -o "$out/fourstate.vvp" -s fourstate_tb $bench "$cells/common_sim.vh" $files \
    > "$out/iverilog.log" 2>&1; then
  echo "fourstate: Icarus reads the RTL as written"
else
  echo "fourstate: Icarus rejects the RTL as written:"
  grep -E "error|assert" "$out/iverilog.log" | sed -E 's/^[^:]*\/rtl\//rtl\//' | sort -u | head -20

  # Otherwise yosys elaborates the RTL without optimising it, and Icarus runs
  # that. Note that a mux there gives an unknown output for an unknown select,
  # where an if statement in the RTL would take its else branch.
  echo "fourstate: running the RTL as elaborated by yosys instead"
  if ! yosys -l "$out/elaborate.log" -p "
      read_verilog -lib +/ecp5/cells_io.vh +/ecp5/cells_ff.vh
      read_slang -D SYNTHESIS $cells/cells_bb.v $files --top jcr_top
      hierarchy -top jcr_top
      proc
      flatten
      simplemap t:\$bwmux
      write_verilog -noattr $out/jcr_top_elaborated.v
    " > /dev/null 2>&1; then
    grep -E "ERROR|error" "$out/elaborate.log" | head -10
    not_run "yosys could not elaborate the RTL"
  fi
  if ! iverilog -g2012 -I"$cells" -o "$out/fourstate.vvp" -s fourstate_tb $bench "$cells/common_sim.vh" \
      "$out/jcr_top_elaborated.v" \
      > "$out/iverilog.log" 2>&1; then
    grep -E "error" "$out/iverilog.log" | head -10
    not_run "Icarus could not compile the elaborated RTL"
  fi
fi

timeout 1800 vvp -n "$out/fourstate.vvp" > "$out/fourstate.log" 2>&1
status=$?
grep -E "^fourstate:" "$out/fourstate.log"
if [ $status -eq 124 ]; then
  echo "fourstate: FAILED, time-out after 1800 s"
  exit 1
fi
grep -q "^fourstate: [0-9]* host, .* unknown pin values" "$out/fourstate.log" \
  || { echo "fourstate: FAILED, the run ended without its summary (status $status)"; exit 1; }
[ $status -eq 0 ] && grep -q "^fourstate: passed" "$out/fourstate.log"
