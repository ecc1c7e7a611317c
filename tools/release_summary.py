#!/usr/bin/env python3
"""One table of the release steps that flow/full.sh ran, with each step's figure."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from timing_summary import FMAX  # noqa: E402

NOT_RUN_STATUS = 3
TIMEOUT_STATUS = 124

COMPARED = re.compile(r"compared (\d+) observed with (\d+) expected departures, (\d+) mismatches, (\d+) order violations")
HOLD = re.compile(r"(\d+) Hold/min time violations")
ITERATION = re.compile(r"iter=(\d+) wires=\d+ overused=(\d+)")
# router1 prints routed arcs, ripped-up arcs and the arcs still to route
ROUTER1 = re.compile(r"^Info:\s+(\d+) \|\s+\d+\s+\d+ \|\s+\d+\s+\d+ \|\s+(\d+)\|", re.M)
SIM_TIMEOUT = f"simulation exited with status {TIMEOUT_STATUS}"
CROSSINGS = re.compile(r"^crossings: .* in (\d+) groups, (\d+) pass, (\d+) fail", re.M)
COVERAGE = re.compile(r"^coverage: ([\d.]+)% of (\d+) RTL lines against a target of ([\d.]+)%", re.M)
FOURSTATE = re.compile(r"^fourstate: (\d+) host, (\d+) mem, (\d+) tx samples, (\d+) unknown pin values", re.M)
RATE_ALL = re.compile(r"^\s+all\s+(\d+)\s+([\d.]+)$", re.M)
SYNTH_CELLS = ("LUT4", "TRELLIS_FF", "DP16KD", "MULT18X18D")


def refuse(message):
    print(f"release_summary: {message}", file=sys.stderr)
    sys.exit(NOT_RUN_STATUS)


def read(path):
    return path.read_text(errors="replace") if path.is_file() else ""


def compared(path):
    match = COMPARED.search(read(path))
    if not match:
        return None
    observed, expected, mismatches, order = (int(value) for value in match.groups())
    if mismatches == 0 and order == 0 and observed == expected:
        return f"{expected:,} departures frame for frame"
    return (f"{observed:,} observed and {expected:,} expected departures, {mismatches} mismatches, "
            f"{order} order violations")


def synth_figure(synth):
    counts = {}
    for line in read(synth / "stat.txt").splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1] in SYNTH_CELLS and fields[0].isdigit():
            counts[fields[1]] = int(fields[0])
    if len(counts) != len(SYNTH_CELLS):
        return None
    return ", ".join(f"{counts[cell]:,} {cell}" for cell in SYNTH_CELLS)


def clock_name(net):
    return net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def pnr_figure(log):
    text = read(log)
    if not text:
        return None
    end = text.find("Routing complete")
    if end < 0:
        errors = [line for line in text.splitlines() if line.startswith("ERROR:") and "Max frequency" not in line]
        progress = ITERATION.findall(text)
        if errors:
            return errors[-1]
        arcs = ROUTER1.findall(text)
        if arcs and not progress:
            count, remaining = arcs[-1]
            return f"routing unfinished after {int(count):,} router1 iterations with {int(remaining):,} arcs left"
        if not progress:
            return "placement unfinished"
        iteration, overused = progress[-1]
        return f"routing unfinished at iteration {iteration} with {int(overused):,} overused wires"
    final = {}
    for net, achieved, _, target in FMAX.findall(text[end:]):
        final[clock_name(net)] = (float(achieved), float(target))
    if not final:
        return None
    receive = [final.pop(name) for name in sorted(final) if name.startswith("clk_rx[")]
    parts = [f"{name} {achieved:.1f}/{target:g}" for name, (achieved, target) in sorted(final.items())]
    if receive:
        slowest = min(achieved for achieved, _ in receive)
        fastest = max(achieved for achieved, _ in receive)
        parts.append(f"clk_rx {slowest:.1f} to {fastest:.1f}/{receive[0][1]:g}")
    holds = sum(int(count) for count in HOLD.findall(text[end:]))
    return f"{', '.join(parts)} MHz, {holds} hold violations"


def figure(name, out, synth):
    if name == "synth":
        return synth_figure(synth)
    if name == "smoke":
        return compared(out / "tb" / "smoke" / "compare.log")
    if name.startswith("pnr_"):
        return pnr_figure(out / name[len("pnr_"):] / "pnr.log")
    if name == "coverage":
        match = COVERAGE.search(read(out / "coverage" / "coverage.txt"))
        if not match:
            return None
        percent, lines, target = match.groups()
        return f"{percent} % of {int(lines):,} lines, target {float(target):g} %"
    if name == "netlist_smoke":
        return compared(out / "netlist" / "smoke" / "compare.log")
    if name == "fourstate":
        match = FOURSTATE.search(read(out / "fourstate" / "fourstate.log"))
        return f"{match.group(4)} unknown pin values after reset" if match else None
    if name.startswith("rate_"):
        departures = compared(out / "rates" / name / "compare.log")
        match = RATE_ALL.search(read(out / "rates" / name / "rates.txt"))
        if departures and match:
            return f"{departures}, {float(match.group(2)):.3f} M a second"
        return departures
    if name == "timing":
        lines = [line for line in read(out / "timing.log").splitlines() if line.startswith("committed seed")]
        return lines[-1] if lines else None
    if name == "crossings":
        match = CROSSINGS.search(read(out / "crossings.log"))
        if not match:
            return None
        groups, passed, _ = (int(value) for value in match.groups())
        return f"{passed} of {groups} groups pass"
    if name == "bitstream":
        bitstream = out / "jcr_top.bit"
        return f"{bitstream.stat().st_size:,} bytes" if bitstream.is_file() and bitstream.stat().st_size else None
    refuse(f"no figure is known for step {name}")


def last_line(path):
    lines = [line.strip() for line in read(path).splitlines() if line.strip()]
    return lines[-1] if lines else f"{path.name} is empty or missing"


def judge(name, entry, out, synth):
    """Result, figure and time of one step."""
    if entry is None:
        return "not run", "never started", ""
    status, seconds, note = entry
    log = out / f"{name}.log"
    if status == "not run":
        return "not run", note, ""
    elapsed = f"{int(seconds):,} s"
    # stat.txt is left from the last synthesis that finished, so it counts only for a pass.
    found = figure(name, out, synth) if status == "0" or name != "synth" else None
    if note:
        found = f"{found}, {note}" if found else note
    if status == "0":
        if found is None:
            return "fail", f"passed, but no figure was found ({last_line(log)})", elapsed
        return "pass", found, elapsed
    if status == str(TIMEOUT_STATUS):
        return "fail", f"time-out, {found}" if found else "time-out", elapsed
    if found is None and SIM_TIMEOUT in read(log):
        return "fail", "time-out of the simulation", elapsed
    if status == str(NOT_RUN_STATUS) or found is None:
        return "not run", last_line(log), elapsed
    return "fail", found, elapsed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="folder of flow/full.sh")
    parser.add_argument("steps", nargs="+", help="step names in table order")
    parser.add_argument("--synth", type=Path, required=True, help="synthesis folder with stat.txt")
    args = parser.parse_args()

    record = args.out / "steps.tsv"
    if not record.is_file():
        refuse(f"{record} is missing")
    entries = {}
    for number, line in enumerate(record.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or not (fields[1].isdigit() or fields[1] == "not run") or not fields[2].isdigit():
            refuse(f"{record}:{number}: cannot read '{line}'")
        entries[fields[0]] = fields[1:]
    unknown = sorted(set(entries) - set(args.steps))
    if unknown:
        refuse(f"{record} has steps that were not named: {', '.join(unknown)}")

    results = {}
    print("| Step | Result | Figure | Time |")
    print("|---|---|---|---|")
    for name in args.steps:
        result, found, elapsed = judge(name, entries.get(name), args.out, args.synth)
        results[name] = result
        print(f"| {name} | {result} | {found} | {elapsed} |")
    counts = {kind: sum(1 for result in results.values() if result == kind) for kind in ("pass", "fail", "not run")}
    print()
    print(f"release steps: {len(results)}, {counts['pass']} pass, {counts['fail']} fail, {counts['not run']} not run")
    if counts["not run"]:
        sys.exit(NOT_RUN_STATUS)
    sys.exit(1 if counts["fail"] else 0)


if __name__ == "__main__":
    main()
