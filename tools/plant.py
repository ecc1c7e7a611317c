#!/usr/bin/env python3
"""Planted-bug runs: draw faults into a committed table, then check that CI catches each."""
import argparse
import csv
import difflib
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "planted.tsv"
FIELDS = ["id", "file", "line", "anchor", "operator", "check", "status", "note"]

# fault operators: name -> (pattern, replacement)
OPERATORS = {
    "eq-to-ne": (r"==", "!="),
    "ne-to-eq": (r"!=", "=="),
    "and-to-or": (r"&&", "||"),
    "or-to-and": (r"\|\|", "&&"),
    "drop-not": (r"!(?=[A-Za-z_(])", ""),
    "incr-to-decr": (r"\+ 1'b1", "- 1'b1"),
    "const-plus-one": (r"(\d+)'d(\d+)", None),
    "zero-to-one": (r"1'b0", "1'b1"),
    "one-to-zero": (r"1'b1", "1'b0"),
    "iotype-25-to-33": (r"IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33"),
    "iotype-33-to-25": (r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
    "site-swap": (r'SITE "([A-Z]+)(\d+)"', None),
    "freq-halve": (r"FREQUENCY PORT (\"[^\"]+\") (\d+(?:\.\d+)?) MHz", None),
}


def mutate_line(line, operator):
    pattern, replacement = OPERATORS[operator]
    match = re.search(pattern, line)
    if not match:
        return None
    if operator == "const-plus-one":
        width, value = match.group(1), int(match.group(2))
        new = f"{width}'d{value + 1}"
    elif operator == "site-swap":
        new = f'SITE "{match.group(1)}{int(match.group(2)) % 20 + 1}"'
    elif operator == "freq-halve":
        new = f"FREQUENCY PORT {match.group(1)} {float(match.group(2)) / 2:g} MHz"
    else:
        new = replacement
    return line[:match.start()] + new + line[match.end():]


def applicable(line, operator):
    stripped = line.strip()
    if not stripped or stripped.startswith("//") or stripped.startswith("#"):
        return False
    return mutate_line(line, operator) not in (None, line)


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        rows = [row for row in csv.DictReader(
            (line for line in handle if not line.startswith("#")), delimiter="\t")]
    for row in rows:
        if set(row) != set(FIELDS):
            sys.exit(f"plant: malformed row in {TABLE}: {row}")
    return rows


def write_table(rows):
    with TABLE.open("w", newline="") as handle:
        handle.write("# Planted faults, drawn by tools/plant.py draw. Rows are only ever added.\n")
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def locate(row, root):
    """Find the row's line in the current file: exact anchor first, then the closest rewrite."""
    path = root / row["file"]
    if not path.exists():
        return None, f"file {row['file']} is gone"
    lines = path.read_text().splitlines(keepends=True)
    recorded = int(row["line"])
    exact = [i for i, line in enumerate(lines) if line.strip() == row["anchor"]]
    if exact:
        return min(exact, key=lambda i: abs(i + 1 - recorded)), None
    scored = [(difflib.SequenceMatcher(None, line.strip(), row["anchor"]).ratio(), i)
              for i, line in enumerate(lines) if applicable(line, row["operator"])]
    if scored:
        ratio, index = max(scored)
        if ratio >= 0.75:
            return index, None
    return None, f"anchor not found in {row['file']}"


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    next_id = max([int(r["id"][1:]) for r in rows], default=0) + 1
    for spec in args.draw:
        file, check = spec.split(":", 1)
        lines = (ROOT / file).read_text().splitlines(keepends=True)
        operators = [op for op in OPERATORS]
        candidates = [(i, op) for i, line in enumerate(lines) for op in operators
                      if applicable(line, op)]
        if not candidates:
            sys.exit(f"plant: no line of {file} takes any operator")
        index, op = rng.choice(candidates)
        rows.append({"id": f"P{next_id}", "file": file, "line": str(index + 1),
                     "anchor": lines[index].strip(), "operator": op, "check": check,
                     "status": "drawn", "note": ""})
        print(f"P{next_id}: {file}:{index + 1} {op} -> {check}")
        next_id += 1
    write_table(rows)


CHECKS = {
    "tb": ["make", "tb"],
    "pins": ["python3", "tools/pinplan.py", "--check"],
    "pack": ["make", "pack"],
    "lint": ["make", "lint"],
}


def run(args):
    rows = read_table()
    if not rows:
        sys.exit("plant: the table is empty")
    results = []
    for row in rows:
        if args.only and row["id"] not in args.only:
            continue
        if row["status"] in ("equivalent", "deleted"):
            results.append((row, row["status"]))
            continue
        copy = ROOT / "build" / "planted" / row["id"]
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(ROOT, copy, ignore=shutil.ignore_patterns("build", ".git", "__pycache__"))
        (copy / "build").mkdir()
        index, problem = locate(row, copy)
        if problem:
            results.append((row, f"error: {problem}"))
            continue
        path = copy / row["file"]
        lines = path.read_text().splitlines(keepends=True)
        mutated = mutate_line(lines[index], row["operator"])
        if mutated is None or mutated == lines[index]:
            results.append((row, "error: operator no longer applies"))
            continue
        lines[index] = mutated
        path.write_text("".join(lines))
        if row["check"].startswith("unit:"):
            command = ["bash", f"tb/unit/{row['check'][5:]}/run.sh"]
        else:
            command = CHECKS[row["check"]]
        log = copy / "build" / "check.log"
        with log.open("w") as handle:
            try:
                status = subprocess.run(command, cwd=copy, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                status = "timed out"
        verdict = "missed" if status == 0 else "caught"
        results.append((row, verdict))
        print(f"{row['id']} {row['file']}:{index + 1} {row['operator']} [{row['check']}]: {verdict}",
              flush=True)
    caught = sum(1 for _, v in results if v == "caught")
    missed = [r["id"] for r, v in results if v != "caught" and v not in ("equivalent", "deleted")]
    print(f"planted: {caught} passed, {len(missed)} failed")
    if missed:
        print("not caught or not run: " + " ".join(missed))
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("draw", nargs="+", help="FILE:CHECK, one fault each (CHECK is tb, pins, pack, lint or unit:NAME)")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--only", nargs="*")
    run_parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()
