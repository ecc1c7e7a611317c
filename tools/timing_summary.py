#!/usr/bin/env python3
"""Summarize routed timing of several seeds and apply the release rule."""
import re
import sys
from pathlib import Path

FMAX = re.compile(r"Max frequency for clock +'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD = re.compile(r"(\d+) Hold/min time violations")
PROMOTED = re.compile(r"promoting clock net (\S+) to global network")
ON_GLOBAL = re.compile(r"routing clock net (?:\$glbnet\$)?(\S+) using global \d+")


def summarize(log_path):
    text = log_path.read_text(errors="replace")
    final = {}
    for clock, achieved, verdict, target in FMAX.findall(text):
        final[clock] = (float(achieved), float(target), verdict)
    if not final:
        raise ValueError(f"{log_path}: no routed clock figures")
    routed = "Routing complete" in text or "Program finished normally" in text
    holds = sum(int(n) for n in HOLD.findall(text))
    # nextpnr leaves a promoted clock off the globals without a warning when
    # the eight that reach fabric are taken, and routes it on fabric
    promoted = PROMOTED.findall(text)
    if not promoted:
        raise ValueError(f"{log_path}: no clock promotion lines")
    on_global = set(ON_GLOBAL.findall(text))
    off_global = [net for net in promoted if net not in on_global]
    return final, holds, routed, off_global


def main():
    logs = [Path(p) for p in sys.argv[1:]]
    if not logs:
        sys.exit("timing_summary: no logs given")
    results = {}
    for log in logs:
        if not log.exists():
            sys.exit(f"timing_summary: {log} is missing")
        try:
            results[log] = summarize(log)
        except ValueError as problem:
            sys.exit(f"timing_summary: {problem}")

    clocks = sorted({c for final, *_ in results.values() for c in final})
    print("| seed | " + " | ".join(clocks) + " | hold violations | routed | clocks off the globals |")
    print("|---" * (len(clocks) + 4) + "|")
    passing = []
    for log, (final, holds, routed, off_global) in results.items():
        cells = []
        ok = routed and holds == 0 and not off_global
        for clock in clocks:
            if clock in final:
                achieved, target, verdict = final[clock]
                cells.append(f"{achieved:.1f} / {target:g} {verdict}")
                ok = ok and verdict == "PASS"
            else:
                cells.append("missing")
                ok = False
        off = ", ".join(off_global) if off_global else "none"
        print(f"| {log.parent.name} | " + " | ".join(cells) + f" | {holds} | {'yes' if routed else 'no'} | {off} |")
        passing.append(ok)
    committed_ok = passing[0]
    others_ok = any(passing[1:])
    print(f"committed seed meets every clock: {'yes' if committed_ok else 'no'}; "
          f"another seed does: {'yes' if others_ok else 'no'}")
    sys.exit(0 if committed_ok and others_ok else 1)


if __name__ == "__main__":
    main()
