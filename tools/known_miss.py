#!/usr/bin/env python3
"""Run top-level scenarios and accept only failures listed in tests/known_misses.tsv.

A listed miss names the scenario and a pattern that each of its failing lines must match. Any
other failing line, a simulation error, a failure without detail lines or a run whose checks did
not all run fails, so a known miss can't hide a new fault.
"""
import csv
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "known_misses.tsv"
# Model, counter and receive differences, and the errors that the bench models print
DETAIL = re.compile(r"^(  (mismatch|counter|posted|receive): |(phy\d|bridge|tb): ERROR )")


def read_table():
    with TABLE.open() as handle:
        rows = list(csv.DictReader((line for line in handle if not line.startswith("#")),
                                   delimiter="\t"))
    for row in rows:
        if set(row) != {"scenario", "pattern", "reason"} or not all(row.values()):
            sys.exit(f"known_miss: malformed row in {TABLE}: {row}")
    return rows


def main():
    scenarios = sys.argv[1:]
    if not scenarios:
        sys.exit("usage: known_miss.py SCENARIO...")
    table = read_table()
    passed = failed = known = 0
    for name in scenarios:
        result = subprocess.run(["bash", str(ROOT / "tb/top/run.sh"), name], cwd=ROOT,
                                capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        sys.stdout.write(result.stderr)
        if result.returncode == 0:
            passed += 1
            if any(row["scenario"] == name for row in table):
                print(f"known_miss: {name} passes now, its rows in {TABLE.name} can go")
            continue
        details = [line for line in result.stdout.splitlines() if DETAIL.match(line)]
        patterns = [re.compile(row["pattern"]) for row in table if row["scenario"] == name]
        unlisted = [line for line in details if not any(p.search(line) for p in patterns)]
        complete = f"tb: {name}: every check ran" in result.stdout.splitlines()
        if not details or unlisted or not patterns or not complete:
            failed += 1
            for line in unlisted:
                print(f"known_miss: not listed: {line.strip()}")
            if not complete:
                print(f"known_miss: {name} stopped before every check ran, so it is not a listed miss")
            continue
        known += 1
        for row in table:
            if row["scenario"] == name:
                print(f"known_miss: {name} fails as listed: {row['reason']}")
    print(f"tb: {passed} passed, {failed} failed, {known} known misses")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
