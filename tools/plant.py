#!/usr/bin/env python3
"""Planted-bug runs: draw faults into a committed table, then check that CI catches each."""
import argparse
import csv
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "planted.tsv"
FIELDS = ["id", "file", "line", "anchor", "occurrence", "context", "operator", "check", "status", "note"]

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
        handle.write("# Planted faults, drawn by tools/plant.py draw. Rows are only ever added.\n"
                     "# Status drawn must be caught, missed is a listed miss that must stay missed (note gives\n"
                     "# the reason), deleted and no-build rows are not run.\n")
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def enclosing(lines, index):
    """The nearest earlier code line with less indentation, or for a top-level line the one before it."""
    def code(i):
        text = lines[i].strip()
        return text and not text.startswith("//") and not text.startswith("#")

    def indent(i):
        return len(lines[i]) - len(lines[i].lstrip())

    earlier = [i for i in range(index - 1, -1, -1) if code(i)]
    for i in earlier:
        if indent(i) < indent(index):
            return lines[i].strip()
    return lines[earlier[0]].strip() if earlier else ""


def copies(lines, anchor):
    return [i for i, line in enumerate(lines) if line.strip() == anchor]


def locate(row, root):
    """The row's line in the current file. Its recorded line, its occurrence among the anchor's
    copies and its enclosing line must all name the same copy, or the row is reported and not run."""
    path = root / row["file"]
    if not path.exists():
        return None, f"file {row['file']} is gone"
    lines = path.read_text().splitlines(keepends=True)
    found = copies(lines, row["anchor"])
    if not found:
        return None, f"anchor not found in {row['file']}"
    recorded = int(row["line"])
    occurrence = int(row["occurrence"])
    by_occurrence = found[occurrence - 1] if 1 <= occurrence <= len(found) else None
    by_context = [i for i in found if enclosing(lines, i) == row["context"]]
    distance = sorted(abs(i + 1 - recorded) for i in found)
    nearest = min(found, key=lambda i: abs(i + 1 - recorded))
    if len(distance) > 1 and distance[0] == distance[1]:
        nearest = None
    if by_occurrence is not None and by_context == [by_occurrence] and nearest == by_occurrence:
        return by_occurrence, None
    where = ", ".join(str(i + 1) for i in found)
    return None, (f"row disagrees with {row['file']}: anchor at lines {where}; "
                  f"occurrence {occurrence} is line {by_occurrence + 1 if by_occurrence is not None else 'none'}, "
                  f"context matches lines {[i + 1 for i in by_context]}, "
                  f"nearest to line {recorded} is {nearest + 1 if nearest is not None else 'a tie'}")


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
        anchor = lines[index].strip()
        rows.append({"id": f"P{next_id}", "file": file, "line": str(index + 1), "anchor": anchor,
                     "occurrence": str(copies(lines, anchor).index(index) + 1),
                     "context": enclosing(lines, index), "operator": op, "check": check,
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


def judge(results):
    """Caught count, listed misses still missed, and rows that fail the run. A row listed as
    missed must still be missed; one that is caught now needs its status changed."""
    caught = sum(1 for _, verdict in results if verdict == "caught")
    listed = [row["id"] for row, verdict in results if row["status"] == "missed" and verdict == "missed"]
    failed = [row["id"] for row, verdict in results if verdict not in ("no-build", "deleted")
              and verdict != ("missed" if row["status"] == "missed" else "caught")]
    return caught, listed, failed


def run(args):
    rows = read_table()
    if not rows:
        sys.exit("plant: the table is empty")
    results = []
    for row in rows:
        if args.only and row["id"] not in args.only:
            continue
        if row["status"] in ("no-build", "deleted"):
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
                status = None
        verdict = "error: check timed out" if status is None else "missed" if status == 0 else "caught"
        results.append((row, verdict))
        print(f"{row['id']} {row['file']}:{index + 1} {row['operator']} [{row['check']}]: {verdict}",
              flush=True)
    caught, listed, failed = judge(results)
    print(f"planted: {caught} caught, {len(listed)} listed misses, {len(failed)} failed")
    if failed:
        print("not caught, not run, or caught but listed as missed: " + " ".join(failed))
        sys.exit(1)


def show(args):
    failed = False
    for row in read_table():
        if row["status"] in ("no-build", "deleted"):
            print(f"{row['id']} {row['status']}")
            continue
        index, problem = locate(row, ROOT)
        if problem:
            failed = True
            print(f"{row['id']} error: {problem}")
        else:
            print(f"{row['id']} {row['file']}:{index + 1} {row['operator']} [{row['check']}]")
    if failed:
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
    sub.add_parser("show", help="where each row lands in the current tree")
    args = parser.parse_args()
    {"draw": draw, "run": run, "show": show}[args.command](args)


if __name__ == "__main__":
    main()
