#!/usr/bin/env python3
"""Line coverage of rtl/ from merged Verilator coverage data."""
import argparse
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def read_points(path):
    """Hit counts by coverage point, merged over instances: {(file, line, column, kind): count}."""
    points = defaultdict(int)
    lines = path.read_text(errors="replace").splitlines()
    if not lines or not lines[0].startswith("# SystemC::Coverage"):
        raise ValueError(f"{path}: not a Verilator coverage file")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        if not line.startswith("C '"):
            raise ValueError(f"{path}:{number}: cannot read '{line[:60]}'")
        key, _, count = line[3:].rpartition("' ")
        fields = dict(item.split("\x02", 1) for item in key.split("\x01") if "\x02" in item)
        if "f" not in fields or "l" not in fields or not count.strip().isdigit():
            raise ValueError(f"{path}:{number}: coverage point without file, line or count")
        kind = fields.get("page", "")
        if not kind.startswith(("v_line", "v_branch")):
            continue
        points[(fields["f"], int(fields["l"]), fields.get("n", ""), kind)] += int(count)
    return points


def cannot_run(message):
    print(f"coverage: not run: {message}", file=sys.stderr)
    sys.exit(3)


def ranges(numbers):
    """Line numbers as runs, for example 12, 40-44, 97."""
    runs = []
    for number in sorted(numbers):
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return ", ".join(str(low) if low == high else f"{low}-{high}" for low, high in runs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", type=Path, help="coverage file written by verilator_coverage --write")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--target", type=float, default=90.0, help="percent of lines, default 90")
    args = parser.parse_args()

    if not args.data.exists():
        cannot_run(f"{args.data} is missing")
    try:
        points = read_points(args.data)
    except ValueError as problem:
        cannot_run(problem)

    rtl = args.rtl.resolve()
    by_line = defaultdict(list)
    for (name, line, _, _), count in points.items():
        path = Path(name).resolve()
        if path.is_relative_to(rtl):
            by_line[(path.relative_to(rtl.parent).as_posix(), line)].append(count)
    if not by_line:
        cannot_run(f"{args.data} holds no coverage points in {rtl}")

    # A line counts as covered only when every point on it was reached, as in
    # the annotation of verilator_coverage.
    files = defaultdict(lambda: [0, 0, 0, 0])
    missed = defaultdict(list)
    for (name, line), counts in by_line.items():
        entry = files[name]
        entry[0] += 1
        entry[1] += all(counts)
        entry[2] += len(counts)
        entry[3] += sum(1 for c in counts if c)
        if not all(counts):
            missed[name].append(line)

    print("| File | Lines | Covered | Line % | Points | Point % |")
    print("|---|---|---|---|---|---|")
    for name in sorted(files):
        lines, covered, total_points, hit_points = files[name]
        print(f"| {name} | {lines} | {covered} | {100.0 * covered / lines:.1f} | "
              f"{total_points} | {100.0 * hit_points / total_points:.1f} |")
    lines = sum(entry[0] for entry in files.values())
    covered = sum(entry[1] for entry in files.values())
    total_points = sum(entry[2] for entry in files.values())
    hit_points = sum(entry[3] for entry in files.values())
    percent = 100.0 * covered / lines
    print(f"| total | {lines} | {covered} | {percent:.1f} | {total_points} | "
          f"{100.0 * hit_points / total_points:.1f} |")

    # missed lines of every file under the target
    print()
    for name in sorted(files):
        lines_in_file, covered_in_file = files[name][:2]
        if 100.0 * covered_in_file / lines_in_file < args.target:
            print(f"missed in {name} ({100.0 * covered_in_file / lines_in_file:.1f} %): {ranges(missed[name])}")

    verdict = "met" if percent >= args.target else "MISSED"
    print(f"coverage: {percent:.1f}% of {lines} RTL lines against a target of {args.target:g}%: {verdict}")
    sys.exit(0 if percent >= args.target else 1)


if __name__ == "__main__":
    main()
