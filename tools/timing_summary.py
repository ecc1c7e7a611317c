#!/usr/bin/env python3
"""Summarize routed timing of several seeds and apply the release rule."""
import re
import sys
from pathlib import Path

FMAX = re.compile(r"Max frequency for clock '([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD = re.compile(r"(\d+) Hold/min time violations")


def summarize(log_path):
    text = log_path.read_text(errors="replace")
    final = {}
    for clock, achieved, verdict, target in FMAX.findall(text):
        final[clock] = (float(achieved), float(target), verdict)
    if not final:
        raise ValueError(f"{log_path}: no routed clock figures")
    routed = "Routing complete" in text or "Program finished normally" in text
    holds = sum(int(n) for n in HOLD.findall(text))
    return final, holds, routed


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

    clocks = sorted({c for final, _, _ in results.values() for c in final})
    print("| seed | " + " | ".join(clocks) + " | hold violations | routed |")
    print("|---" * (len(clocks) + 3) + "|")
    passing = []
    for log, (final, holds, routed) in results.items():
        cells = []
        ok = routed and holds == 0
        for clock in clocks:
            if clock in final:
                achieved, target, verdict = final[clock]
                cells.append(f"{achieved:.1f} / {target:g} {verdict}")
                ok = ok and verdict == "PASS"
            else:
                cells.append("missing")
                ok = False
        print(f"| {log.parent.name} | " + " | ".join(cells) + f" | {holds} | {'yes' if routed else 'no'} |")
        passing.append(ok)
    committed_ok = passing[0]
    others_ok = any(passing[1:])
    print(f"committed seed meets every clock: {'yes' if committed_ok else 'no'}; "
          f"another seed does: {'yes' if others_ok else 'no'}")
    sys.exit(0 if committed_ok and others_ok else 1)


if __name__ == "__main__":
    main()
